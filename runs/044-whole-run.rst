Run 044, part 2: the repaired RTL, whole
========================================

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of acbbd64 with an empty build folder at eight threads, from 21:44 to 00:09 UTC (2 h 25 min). acbbd64 is the RTL repair of ``044-rtl-repair.rst`` with the register unit's reset check in ``make signoff``. Synthesis gave 46,817 cells (release 1.1: 46,514).

Verdict
-------

``SIGNOFF FAIL jtx_link: 26 passed; failed: frozen, slack``. The project's checks passed 14 of 14 (the sign-off step is the fifteenth).

::

    FAIL  slack   fail hold/func/SS: -0.000617 ns (at least 0), scan_in[3] to
                  pingpong.g_half[0].g_row[0].held[196]_reg/SI; 1 of 24316 endpoints miss
    FAIL  frozen  fail clock_tree: 2 changes: clkbuf_0_encoder.clk (was BUFx12f_ASAP7_75t_L on
                  lclk_select.select_gate.Y ..., is BUFx12f_ASAP7_75t_L on lclk_eco_pad_0.Y ...),
                  delaybuf_26_lclk (...)

Cause
-----

Both failures come from the ECO stage's aim of ``lclk``. The clock stage left ``lclk`` at 332.2 ps on the extracted routes with no pad of its own, so its clock mux drove the tree's two root buffers directly. The aim put one pad after the mux, as it does for every domain, and that moved both root buffers onto the pad. In the other domains the mux drives a pad of the clock stage, which the frozen table allows to change. The pad also took the mux's 12.1 ps run to the tree off the extracted wire in the judging sessions. The functional judge read hold at ``held[196]_reg/SI`` above its 6 ps target, where sign-off read -0.6 ps; with the pad ahead of the mux, run 045's judge read that endpoint under the target and put a delay cell before it. Why the lost wire moved that one port path and not the register paths beside it was not traced.

Commit 1153498 puts the aim's pads between the clock port and the mux where the mux drives the tree's own buffers, so no cell of the routed tree changes (``045-eco-pads.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 043
     - run 044
   * - setup at SS; hold
     - +14.8 ps; +1.6 ps (shift, SS)
     - +17.4 ps; -0.6 ps (func, SS, ``scan_in[3]``)
   * - lane edge, largest abs(d) at SS, TT, FF
     - 86.6, 65.1, 54.4 ps
     - 144.0, 112.7, 93.2 ps (falling first stage; 6.0 ps under the bound at SS)
   * - d at SS, rising first stage; falling first stage
     - -52.4 to +86.3 ps; -74.3 to +86.6 ps
     - -120.5 to +19.1 ps; -144.0 to +17.3 ps
   * - insertion means at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``; skew
     - 334.2, 342.1, 339.0, 339.5 ps; 51.6, 27.6, 23.8, 44.8 ps
     - 338.2, 338.0, 341.3, 338.6 ps; 58.5, 52.9, 24.6, 46.0 ps
   * - hold-fix share, SLVT share, cells
     - 2.07%, 19.4%, 54,321
     - 1.78%, 20.3%, 54,263
   * - power
     - 160.9 mW
     - 161.1 mW

The clock stage put the lane start offset at +3.7 ps (rising first stage) and -10.6 ps (falling) with the aim's expected shift added, and the final routes centred it near -51 and -63 ps. The cause of that shift of about 55 ps was not traced in this session. The lane edge check passes at every corner, with 6.0 ps of the bound left at SS.

ECO stage
---------

``eco aim: lclk 332.2 ps before, 1 pads and 2 flavour swaps, 346.3 ps after``; ``dclk``, ``aclk`` one pad each, ``wclk`` none. The apply route went 215, 50, 19, 0 with no DRT-1231 stop.
