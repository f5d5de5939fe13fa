Run 004: first clock trees and hold repair at six lanes
========================================================

The flow was extended past detailed placement with ``flow/cts.tcl`` (clock trees, SRAM clock buffers, insertion padding) and ``flow/repair.tcl`` (setup and hold repair after the tree), and run with ``make repair`` at six lanes in ``build/flow``. The Makefile default moved from four to six lanes, which the sizing run (run 001) chose. The trial trees before it were built on the four-lane placement in a scratch folder with the same scripts. All figures are at SS with placement parasitics (M5 resistance for clock wires), from ``reports/clock_padding.txt`` and the repair logs. Nothing was routed or extracted.

Clock trees
-----------

The tree builder gave the SRAMs a macro tree of their own, so their clock pins are taken off before the tree and connected after it. Hung directly on the nearest register leaf, each SRAM (25 fF on its clock pin) slowed that leaf and its 30 flops by 40 to 60 ps, and those leaves were the last of the whole ``lclk`` tree. Each SRAM now gets its own copy of the nearest leaf buffer, fed from the leaf's parent net.

``lclk`` is too slow. The tree builder balances the free registers against the clock-gate branches (sample FIFO entries, transpose rows, lane FIFO entries) by a chain of delay buffers ahead of the register tree, eleven BUFx12f or about 190 ps at six lanes::

    2    6.2   47.4   48.4   78.9 ^ lclk_select.select_gate/Y (AO22x2_ASAP7_75t_L)
    1    2.3   10.2   25.6  104.5 ^ delaybuf_28_lclk/Y (BUFx12f_ASAP7_75t_L)
    ...
    1    2.6    8.4   17.1  292.3 ^ clkbuf_regs_0_lclk/Y (BUFx12f_ASAP7_75t_L)
   30   44.7   83.1   64.1  452.9 ^ clkbuf_leaf_11_encoder.clk_regs/Y (BUFx8_ASAP7_75t_L)

Gates upsized from ICGx1 to ICGx3, the clock muxes in LVT and sink clusters of 30 within 60 um took the four-lane ``lclk`` mean from 378 to 355 ps. At six lanes the same settings give 388 ps, and leaves of 30 flops reach 64 ps with 83 ps of slew. Clusters of 50 within 80 um gave 381 ps and the tool's default clusters 401 ps (scratch runs on the same placement). The other domains are padded to the target with BUFx2 cells after their mux.

.. list-table:: Mean register insertion at SS in ps (earliest to latest), before the last legalization
   :header-rows: 1

   * - Clock
     - Four lanes, stock tree
     - Four lanes, run settings
     - Six lanes, run settings
   * - ``lclk``
     - 377.9 (320.9 to 422.6)
     - 354.7 (314.1 to 396.7)
     - 388.1 (337.5 to 452.9)
   * - ``dclk``
     - 334.3 (326.9 to 383.6)
     - 345.8 (334.3 to 404.9)
     - 342.6 (312.8 to 380.8)
   * - ``aclk``
     - 338.9 (326.2 to 361.5)
     - 339.6 (329.2 to 349.8)
     - 333.8 (319.5 to 392.1)
   * - ``wclk``
     - 336.6 (333.7 to 338.8)
     - 336.7 (333.8 to 339.1)
     - 339.3 (333.4 to 350.1)

``lclk`` misses the 330 to 350 ps window and the 80 ps skew, and with it the 30 ps between ``lclk``, ``dclk`` and ``aclk``. The next step is a tree whose gate branches are not the longest path, for example with the gates driven from a level of their own and smaller leaf clusters.

Timing repair
-------------

signoff's port budgets measure the tree in every scene of their mode, and that measurement fails on the other mode's clocks when both modes share a session. Each repair session therefore holds one mode at SS, TT and FF: functional mode first, then shift mode on its result. On the four-lane trial, hold repair with an 8 ps margin and buffers only stopped at 4,223 buffers (RSZ-0060, the 10% limit). With the kit's HB delay cells allowed for hold only and a 5 ps margin it finished there with 4,199 cells.

.. list-table:: Six lanes, placement parasitics
   :header-rows: 1

   * - Session
     - Setup before
     - Hold before
     - Setup after
     - Hold after
     - Hold cells
   * - functional, SS/TT/FF
     - -116.05
     - -99.27
     - +6.63
     - +4.51
     - 6,184
   * - shift, SS/TT/FF
     - +6,931
     - -98.54
     - +6,748
     - +4.90
     - 520

``scripts/check_layout.tcl`` on ``9_repair.odb``: 57,243 standard cells (64,179 instances with taps), hold-fix cells 6,704 with 684.1 of 9,505.2 um2 (7.20%), SLVT 8.6%, die 244.08 x 122.04 um, utilization 54.3%. The hold-fix share is measured here before routing, and the tree's skew drives most of it.

Not checked
-----------

No figure here is from routed or extracted parasitics. Global routing of ``9_repair.odb`` was still in its overflow iterations (14 of 50) when this was written, with clock nets on M5 and M6 at double width and spacing. The clock script has not run on a routed database, and the repair sessions' slack has not been compared with signoff's.
