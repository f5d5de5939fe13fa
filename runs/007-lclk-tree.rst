Run 007: lclk tree without the builder's surplus delay buffers
==============================================================

Run 004 left ``lclk`` at a mean register insertion of 388.1 ps at SS (337.5 to 452.9 ps), outside the 330 to 350 ps window and the 80 ps skew. All figures here are from the clock stage's own measurement at SS with placement parasitics and M5 resistance for clock wires, the same as in run 004. Nothing here is routed or extracted.

Cause
-----

The tree builder treats the 72 clock gates of ``lclk`` as macro sinks (``Clock net "encoder.clk" for macros has 72 sinks``) and the 1,476 free registers as a second tree, and balances both with chains of delay buffers (``delaybuf_*``). It placed 54 of them in all. Grouped by the leaf net, the registers showed that the balancing overshoots: the free registers, behind eleven delay buffers, came last at 426.9 ps on average, while the gated branches lay between 366.9 ps (sample FIFO entries) and 392.3 ps (transpose rows). Most gated branches also sat behind three to five delay buffers, for example a transpose row::

    ^ clkbuf_1_0_0_encoder.clk/Y (BUFx12f_ASAP7_75t_L)     140.8
    ^ delaybuf_24_lclk/Y (BUFx12f_ASAP7_75t_L)             178.8
    ^ delaybuf_21_lclk/Y (BUFx12f_ASAP7_75t_L)             209.7
    ^ delaybuf_22_lclk/Y (BUFx12f_ASAP7_75t_L)             228.1
    ^ delaybuf_23_lclk/Y (BUFx12f_ASAP7_75t_L)             247.9
    ^ clkbuf_leaf_10_encoder.clk/Y (BUFx8_ASAP7_75t_L)     279.6
    ^ delaybuf_17_lclk/Y (BUFx12f_ASAP7_75t_L)             301.5
    ^ pingpong.g_half[1].g_row[3].row_gate.gate/GCLK       324.0

``-delay_buffer_derate`` 0 and 0.5 changed nothing: the same 54 delay buffers and the same arrivals.

Fix
---

After the tree, ``flow/cts.tcl`` removes delay buffers one at a time, each time the one with the most registers behind it, as long as the earliest of those registers, less the buffer's delay, stays at or above the clock's earliest register. The arrivals are measured again after each removal. The spread therefore shrinks from the top and its floor never drops. The padding between each clock mux and its tree then brings every domain to the 340 ps target as before. The tree also uses BUFx12f alone, where BUFx8 had served as the leaf buffer.

.. list-table:: Mean register insertion at SS in ps (earliest to latest), after legalization
   :header-rows: 1

   * - Clock
     - Run 004
     - Delay buffers trimmed
     - Trimmed, BUFx12f only (this run)
   * - ``lclk``
     - 388.1 (337.5 to 452.9)
     - 360.4 (337.5 to 404.6)
     - 347.0 (314.9 to 379.7)
   * - ``dclk``
     - 342.6 (312.8 to 380.8)
     - 342.6 (312.8 to 380.8)
     - 337.5 (292.6 to 364.0)
   * - ``aclk``
     - 333.8 (319.5 to 392.1)
     - 333.8 (319.5 to 392.1)
     - 337.7 (325.9 to 394.6)
   * - ``wclk``
     - 339.3 (333.4 to 350.1)
     - 339.3 (333.4 to 350.1)
     - 332.1 (327.1 to 341.0)

The trim removed 19 delay buffers from ``lclk`` and two from ``aclk`` (``reports/clock_trim.txt``). The middle column is a scratch run with the old buffer list. Every domain now lies in the window with less than 72 ps of skew, and ``lclk``, ``dclk`` and ``aclk`` lie within 10 ps of each other.

Hold repair
-----------

Functional-mode hold before repair improved from -99.3 to -79.1 ps, and setup from -116.1 to -90.3 ps. The hold-fix share did not fall, however: 6,774 cells, 691.3 of 9,532.0 um2 (7.25%, ``scripts/check_layout.tcl`` on ``9_repair.odb``), against 7.20% in run 004. A count of the failing hold endpoints on ``8_cts.odb`` at the three corners shows why. Functional mode times the scan inputs, and 2,012 ``lclk`` scan inputs failed by up to 79.1 ps, because a chain joins neighbours on different leaves. The obs outputs (511, up to 46.4 ps) and ``dclk`` data inputs (756, up to 36.0 ps) follow. The hold cells are HB4xp67 delay cells, and nearly all of them end at a flop's scan input or data input, none at an SRAM.

Not done
--------

- The skew is still 65 to 72 ps, and it drives the scan-input hold cells. Chains ordered by leaf, or a smaller leaf diameter, would cut them further.
- The trim uses the tool's delay-buffer names (``delaybuf_*``), and the window is met with 3 ps to spare for ``lclk``.
