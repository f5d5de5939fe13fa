Run 009: clock trees judged on global routes, chains ordered by the tree
========================================================================

Run 008 missed two targets on its global routes: the hold-fix cells took 8.11% of the standard-cell area, and the clock trees left the window (``dclk`` 378.4 ps mean, ``lclk`` 128.7 ps of skew). This run changes the clock stage only (``flow/cts.tcl``, with one new setting in ``flow/layout_config.tcl``). It starts from run 008's detailed placement (``7_dpl.odb``, flat synthesis and the old floorplan) and runs ``make cts``, ``make repair`` and ``make groute`` in a build folder of its own. The clock stage ran at four threads, repair and global route at three. Every figure below is at SS on global-route parasitics (``estimate_parasitics -global_routing`` on ``10_groute.odb``) unless a corner is named, read in separate sessions after the run.

Where the hold buffers were
---------------------------

Each hold buffer of run 008 was followed to the pin that it finally delays:

.. list-table:: Hold-fix cells of run 008 by endpoint
   :header-rows: 1

   * - Endpoint
     - Cells
     - Area (um2)
   * - scan inputs (SI), ``lclk`` flops
     - 4,495
     - 458.8
   * - scan inputs (SI), ``dclk``, ``aclk`` and ``wclk`` flops
     - 799
     - 81.4
   * - obs stages (``obs_in`` to the first stage, the second stage to ``obs_out``)
     - 1,341
     - 136.9
   * - SRAM inputs
     - 150
     - 15.3
   * - other data inputs and ports (crossings, ``lane_data``, AXI)
     - 878
     - 89.6

The chains of stage 6 follow placement stripes, so of the 11,652 pairs of consecutive flops only 2,966 shared a clock leaf. None of those 2,966 carried a hold buffer. The other pairs carried them even where the nominal skew was small: 9,681 pairs lay within 10 ps of each other at SS, and those pairs still had 3,776 hold buffers. We read this as the derates: a pair on two leaves shares only part of its clock path, the 5% early and late derates act on the rest, and clock reconvergence pessimism removal gives back only the shared part. No path report was taken to confirm it.

Cause of the tree misses
------------------------

The clock stage trimmed and padded the trees on the placement model, which reads long clock nets short. On the global routes the nets that cross the macro field detour on M5 to M7, because the macros block M1 to M4 and M6 carries the obs bus. In run 008 the worst of them were::

    net                                     wire delay (ps)       wire cap (fF)
                                            placement   routes    placement   routes
    clknet_2_1_0_encoder.clk_regs              25.4      96.4        30.9      55.5
    clknet_0_encoder.parity_clk                11.4      76.7        14.2      39.0
    net11170 (dclk, to the west edge)          37.3      85.8        26.3      42.9
    clknet_1_1__leaf_regs.write_side_clk       13.8      57.0        21.8      40.5

The placement model read ``dclk`` at 338 ps mean and the global routes at 378 ps. The latest ``dclk`` leaf (432.5 ps) hangs behind a repeater that ``repair_clock_nets`` placed at x = 144 um for a leaf at the west edge (x = 3 um), and its input slew reached 258 ps on the routes. In run 008 the earliest and the latest free ``lclk`` registers sat in one subtree of the tree builder (``clknet_leaf_36_encoder.clk_regs`` at 324.1 ps, ``clknet_leaf_22_encoder.clk_regs`` at 432.3 ps), behind the same chain of delay buffers. The latest are the leaves and SRAMs behind ``clkbuf_2_1_0_encoder.clk_regs``, so the trim cannot remove those delay buffers without dropping the earliest registers below the floor.

Fix
---

- After the tree, the clock stage routes the design once with the global-route stage's layers and adjustments (``global_route -allow_congestion``, about 4 min), and keeps for every register and SRAM clock pin the difference between the routed and the placement reading. The trim, a new lift step and the padding then judge the placement reading plus that offset. The guides are cleared before the database is written.
- The trim counts SRAM clock pins as registers, so an SRAM cannot end up outside the register spread unseen.
- A lift step puts a pad buffer ahead of the largest branch whose registers all lie more than ``clock_skew_goal`` (60 ps) under the clock's latest register, as long as the clock's mean lies below the target. It lifted one ``dclk`` leaf in this run (``reports/clock_lift.txt``).
- After the padding the scan chains are stitched again in tree order: depth first from each clock mux, the later branch first, and to the nearest flop within a leaf. The domain's order is cut into its chains as at stage 6 (16 chains, nine ``lclk``, five ``dclk``, one each on ``aclk`` and ``wclk``, no chain ending on a ``*stage1*`` flop). The scan ports and ``scan_out`` buffers stay, and 106 buffers that placement had put on the old scan connections are removed. ``reports/scan_chains.txt`` is written again.

The clock stage's own reading came within 15 ps of the later global-route stage: ``lclk`` 376.6 ps against 376.1, ``dclk`` 344.8 against 359.5, ``aclk`` 342.9 against 346.5 and ``wclk`` 335.5 against 348.7.

Results
-------

.. list-table:: Run 008 and run 009 on the global routes, SS
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - ``lclk`` mean insertion (earliest to latest)
     - 363.1 (321.4 to 450.1)
     - 376.1 (325.8 to 450.9)
   * - ``dclk``
     - 378.4 (307.2 to 432.9)
     - 359.5 (287.8 to 396.8)
   * - ``aclk``
     - 347.6 (334.4 to 413.7)
     - 346.5 (333.1 to 382.3)
   * - ``wclk``
     - 351.8 (346.6 to 360.7)
     - 348.7 (343.6 to 356.4)
   * - SRAM clock pins (``lclk``)
     - 320.5 to 435.1
     - 338.5 to 451.9
   * - ``lclk``, ``dclk`` and ``aclk`` means apart
     - 30.8
     - 29.6
   * - hold-fix cells
     - 7,663, 782.0 of 9,643.1 um2 (8.11%)
     - 3,012, 307.3 of 9,170.3 um2 (3.35%)
   * - hold-fix cells on scan inputs
     - 5,294 (540.2 um2)
     - 63 (6.3 um2)
   * - consecutive chain flops on one leaf
     - 2,966 of 11,652
     - 11,023 of 11,652
   * - scan wire (sum of the hops between consecutive flops)
     - 30.5 mm
     - 46.2 mm
   * - setup WNS, functional (SS, TT, FF)
     - -49.7, +154.1, +217.7
     - -56.2, +109.2, +141.4
   * - hold WNS, functional (SS, TT, FF)
     - +10.8, +7.2, +0.7
     - +12.4, +10.2, -3.3
   * - hold WNS, shift (SS, TT, FF)
     - -12.0, -16.4, -20.1
     - +21.3, -9.4, -38.4
   * - functional TNS
     - -554.9
     - -467.2
   * - run time (clock tree, repair, global route)
     - 3 min 51 s, 4 min 51 s, 11 min 42 s at eight threads
     - 9 min 3 s at four, 4 min 24 s and 10 min 54 s at three

The repair stage inserted 2,705 hold buffers in functional mode and 9 in shift mode, against 6,184 and 520 in run 004. ``scripts/check_layout.tcl`` on ``10_groute.odb`` passes (3.35% hold-fix, SLVT 9.4%, utilization 53.1%). ``scripts/check_floorplan.tcl`` on the restitched ``8_cts.odb`` is clean, and ``make check-scan`` on ``10_groute.odb`` shifted every chain::

    chain 8: 1004 flops, not inverting, pass
    chain 14: 739 flops, inverting, pass
    1265 shifts at sclk, 16 chains, 0 failed
    SCAN PASS

The worst shift-mode hold is ``lane_data[154]`` at FF (-38.4 ps). Its budget counts from the mean ``sclk`` arrival over every register, which the late ``lclk`` tree lifts above the ``wclk`` registers (our reading), and the global-route stage repairs functional mode only. The functional FF miss (-3.3 ps, ``samples.read_pointer_seen[2]_reg/D``) is where the global-route stage's hold repair stopped, with 286 endpoints failing before it and no buffer inserted (``RSZ-0064``).

Variant not kept
----------------

Repeaters on every clock net longer than 60 um (``repair_clock_nets -max_wire_length 60``, 74 buffers in 40 nets where the default 151 um gave 2 in 1) made ``lclk`` slower and wider at the clock stage's routed reading: 390.2 ps (348.3 to 497.3). ``dclk`` read 332.0 ps (286.6 to 375.5) and ``aclk`` 345.2 ps (323.2 to 420.1). The run was stopped in its repair stage, and the setting was taken out again.

Open
----

- ``lclk`` misses the window (376.1 ps) and the skew (125.1 ps), and ``dclk`` misses both (359.5 ps, 109.0 ps). On the routed reading the trim removed 16 ``lclk`` delay buffers where run 008's removed 19, and ``lclk`` came out 13 ps later. Its latest registers are the ones behind ``clkbuf_2_1_0_encoder.clk_regs``. That net, or the encoder's place in the corridor, has to change before a trim or a lift can close the tree.
- ``aclk`` and ``wclk`` meet the window and the skew on these routes. The means of ``lclk``, ``dclk`` and ``aclk`` lie 29.6 ps apart, 0.4 ps inside the limit.
- The TT and FF insertions were not read. All figures rest on global-route parasitics, not on extraction, and on the typical-only SRAM model.
- The extra 15.7 mm of scan wire was not checked for congestion beyond the global route's own convergence.
- The placement is the old one (flat synthesis, old floorplan). The trim, lift and restitch find every object by query and use no instance names, but they have not run on the new floorplan.
