Run 048: clock nets on Prim-Dijkstra global routes
===================================================

``SIGNOFF_RECORD=1 make signoff`` at 7d94cd1 in a fresh clone whose build folder was a copy of run 047's, at eight threads, started at 10:01 UTC. ``flow/layout_config.tcl`` and ``flow/layout_setup.tcl`` changed, so make ran again from the clock stage on run 044's detailed placement.

Cause of run 047's clock slew
-----------------------------

Run 047 failed sign-off on clock slew at TT, 63.1 ps against 60 ps at five loads of ``clknet_leaf_9_pingpong.g_preload[2].preload_clk`` (``047-eco-retry.rst``). The leaf has 24 register clock pins within 21.2 by 17.8 um, and its ``BUFx12f`` driver stands amid them at (135.9, 55.8) um. A script that walks each load's path from the driver through the resistors of the final TT SPEF, with the wire capacitance of the SPEF and no pin capacitance, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 045 (run 044's route)
     - run 047 (run 046's route)
   * - resistors in the net
     - 106
     - 91
   * - path resistance to the farthest load
     - 1,740 ohm
     - 2,104 ohm
   * - Elmore delay of the wire to the farthest load
     - 8.3 ps
     - 12.4 ps
   * - resistors on that path
     - 37
     - 42

In both routes the wire runs round the ring of registers, mostly on M2 and M3, and the farthest loads hang at the end of a chain; run 046's route made the chain longer. The global routes already show it. Read at TT with ``estimate_parasitics -global_routing`` on the fill databases, the leaf's worst pin read 55.4 ps on run 044's global routes and 75.4 ps on run 046's, the slowest leaf of the design in both, where no other leaf read over 49.2 ps.

The global router builds each net's topology as a tree of least wire unless ``set_routing_alpha`` asks for a Prim-Dijkstra tree, which trades wire for a shorter path from the driver to each load. Scratch sessions, not part of the flow, routed run 046's ``10_groute.odb`` again in full with the flow's layers and adjustments, at four threads, and read every register clock pin at TT on the new global routes:

.. list-table::
   :header-rows: 1

   * - Clock net topology
     - slowest leaf
     - run 047's leaf
     - total wire
     - ``lclk`` register arrival at TT, latest
   * - tree of least wire (the flow up to 6d5b9e6)
     - 67.4 ps (run 047's leaf)
     - 67.4 ps
     - 783,468 um
     - 327.2 ps
   * - alpha 0.5 on the clock nets
     - 49.1 ps (``clknet_leaf_44_encoder.clk_regs``)
     - 40.6 ps
     - 783,519 um
     - 318.9 ps
   * - alpha 0.9 on the clock nets
     - 44.9 ps (``clknet_leaf_5_pingpong.g_capture[0].capture_clk``)
     - 40.1 ps
     - 783,933 um
     - 320.0 ps

The mean of the leaves' worst pins moved from 20.6 to 20.4 ps. 7d94cd1 sets alpha 0.9 on the clock nets in every session that routes globally (clock stage, repair stage, global-route stage, the ECO stage's apply route, and ``scripts/compare_hold.tcl``), and the global-route stage writes its 20 slowest register clock pins to ``reports/clock_slew_groute.txt``.

Two earlier scratch trials on run 047's final database failed to test a topology: they set alpha on the leaf alone, took its wire off and ran an incremental global route and a detailed route (20 minutes each at eight threads, alpha 0.5 and 0.9), and both read 63.8 ps again. Their logs show ``GRT-0014 Routed nets: 0``: the incremental global route left the leaf on its old guides, as in run 047's own trial, so only the detailed route ran again.

Stages
------

- Clock stage: the taps changed with the new global-route reading of the trees (``reports/lane_edge_taps.txt``): the frame flop on ``clknet_2_0_0_dclk_mux`` (d 27.1 ps at this stage), one delay buffer ahead of the flag flop (d 5.7 ps), and the falling synchronizer on ``clknet_0_g_lane[0].fifo.read_clk`` (d -7.0 ps). ``scripts/probe_lane_edge.tcl`` read d = -16.9 ps on the fill database at placement estimates (run 046: -16.6 ps).
- Global-route stage, functional session: no overflow, worst setup +29.9 ps and hold +10.0 ps on the global routes (run 046: +11.0 and +9.6 ps). Its new clock slew report put the slowest register clock pin at 55.1 ps, the largest reading of the three corners, on ``clknet_leaf_6_pingpong.g_capture[1].capture_clk``, and run 047's leaf at 53.0 ps (run 046's global routes: 79.4 ps at that leaf in the same reading).
- Detailed route: 39 min 23 s, 0 violations.
- Extracted at TT in a scratch session (the flow's extraction rules and cut resistance, functional constraints, propagated clocks), the routed database reads 43.2 ps at ``pingpong.g_preload[2].held[154]_reg/CLK``, the worst register clock pin of the design, where run 046's read 62.9 ps and run 044's 46.3 ps.

- ECO stage: 66 minutes. The aim added one pad to ``dclk`` and one to ``aclk`` and swapped no flavour (``lclk`` 334.3 ps, ``dclk`` 335.5, ``aclk`` 337.3, ``wclk`` 339.7 ps after it on its reading); the two judges wrote 32 edits. The apply route stopped once with DRT-1231 at ``regs.test_word[128]_reg/D``, on the net ``regs.holding[128]``; its second attempt went 176, 44, 25, then stalled at 19 violations to the end. The cleaning session took the wires off the 8 nets that the report names and ended at 0 violations.
- The make run ended at 13:03 UTC, 3 h 2 min in all.

Result
------

``SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: frozen``, with one item failed::

    fail listed: 1 frozen.except names that match no change: *_select.select_gate

Runs 045 and 047 had swapped the ``lclk`` mux to SLVT in their ECO stages; run 048's aim did not, and the sign-off command fails an exception that no change uses. 1cdbd45 takes the muxes out of the list, which now names the pads alone. The whole ``signoff run`` with ``--record`` again at 1cdbd45 on run 048's build (12:43 to 12:57 UTC) gave ``SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. The project's checks passed 14 of 15, the fifteenth being the first sign-off step.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 047
     - run 048
   * - clock slew at TT, worst register clock pin
     - 63.1 ps (5 pins over 60)
     - 43.2 ps, ``pingpong.g_preload[2].held[154]_reg/CLK``
   * - setup at SS
     - +12.2 ps
     - +20.2 ps, ``samples.hold_data[127]_reg`` (``dclk``) to ``samples.entry[1151]_reg`` (``lclk``)
   * - hold, worst of both modes and three corners
     - +4.2 ps (shift, SS)
     - +4.5 ps (shift, SS), ``smp_data[44]`` to ``samples.beat_data[44]_reg/D``
   * - mean insertion at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``
     - 345.5, 339.4, 340.9, 339.0 ps
     - 334.3, 339.7, 340.1, 339.8 ps
   * - skew at SS; spread at SS, TT, FF
     - 54.4, 54.1, 24.0, 46.3 ps; 6.1, 9.8, 14.1 ps
     - 50.4, 48.1, 24.9, 48.0 ps; 5.8, 6.7, 11.2 ps
   * - lane start offset, largest abs(d) at SS, TT, FF
     - 125.3, 100.7, 85.1 ps
     - 108.9, 86.6, 71.8 ps
   * - standard cells, hold-fix share, SLVT share
     - 54,433, 1.92%, 20.3%
     - 54,311, 1.83%, 20.3%
   * - IR drop, power
     - 2.27% (``VDD``), 161.3 mW
     - 2.27% (``VDD``), 161.2 mW

``lclk``'s mean insertion at SS lies 4.3 ps above the window's lower edge of 330 ps: the aim needed no pad for it (334.3 ps before and after). The worst paths are in ``048-worst-paths.txt``, the picture in ``048-layout.png``, and the figures in ``signoff.csv``.

Release
-------

``signoff run signoff/jtx_link.toml --release`` in a worktree at 0bebea4 (``signoff/pending`` empty) on run 048's build folder, 13:04 to 13:17 UTC, gave ``SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock`` passed (2 of 2 items). CI (``bash .ci/run`` in a fresh clone with an empty home) passed on 0bebea4, 9 passed and 0 failed. 0bebea4 is release 1.2.
