Run 047: run 046 from the ECO stage, with six route attempts
============================================================

``SIGNOFF_RECORD=1 make signoff`` at 6d5b9e6 in run 046's clone and build folder, from 04:16 to 06:31 UTC (2 h 15 min). Among the stage inputs only ``flow/route_retry.tcl`` differs from run 046, so make ran again from the ECO stage on run 046's routed database. 6d5b9e6 also holds the test and document changes merged since 71b4653: the deterministic short-reset rounds of bench run ``reset_lclk``, the register reset check that delays the ``aclk`` reset at the ``lclk`` side alone and sweeps overlapping ``lclk`` and ``aclk`` resets, and the interface specification's rules on overlapping resets and the minimum reset width.

ECO stage
---------

The aim and the two judges again gave ``eco apply: 125 edits, 118 cells placed, 234 nets routed again``, as in run 046. The apply route stopped with DRT-1231 at the same three pins as in run 046, each on a net that no edit touched, and its fourth attempt ran to the end, 64 optimization iterations, stalled at 238 violations from the second on. The cleaning session took the wires off the 125 nets that the apply route's report names, 14 of them clock nets (``clknet_*``), stopped once with DRT-1231 at ``samples.beat_data[55]_reg/SE``, and its second attempt ended at 4 violations (one M3 spacing between ``regs.u4759`` and ``VDD``, three Recheck markers on ``net10492`` and ``net10554`` near the west edge). The stage took 1 h 36 min; the apply route alone 53 min.

Verdict
-------

``SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: clocks``. The project's checks passed 14 of 15 (the sign-off step is the fifteenth): ``make check-lane-edge`` passes at every corner, and the register reset check and its bad inputs pass as merged.

::

    FAIL  clocks  17 of 19 items passed
          fail slew/func/TT: 63.059 ps (at most 60), pingpong.g_preload[2].held[154]_reg/CLK; 5 of 11790 pins over
          fail slew/shift/TT: 63.059 ps (at most 60), pingpong.g_preload[2].held[154]_reg/CLK; 5 of 11790 pins over

``routing`` and ``drc`` passed, so the router's four markers were not judged as faults there.

Clock slew
----------

The five pins are loads of one leaf, ``clknet_leaf_9_pingpong.g_preload[2].preload_clk`` (25 pins, ``BUFx12f`` driver). A session a build at TT on the final database and the views' TT SPEF read:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 045
     - run 047
   * - slew at ``held[154]_reg/CLK``, the worst load
     - 46.3 ps
     - 63.1 ps
   * - slew at the leaf buffer's input
     - 30.7 ps
     - 32.8 ps
   * - the leaf net's total capacitance (SPEF)
     - 13.61 fF
     - 13.73 fF
   * - its wire in the final DEF, M2, M3, M4
     - 35.6, 36.7, 10.6 um
     - 22.1, 35.8, 23.4 um

The slow route comes from run 046's detailed route, not from the ECO stage: extracted at TT in a scratch session, run 046's ``12_route.odb`` already reads 62.9 ps at ``held[154]_reg/CLK``, where run 044's reads 46.3 ps. The leaf's driver and loads stand where they stood in run 044. Against run 045's final database, its capacitance, its total resistance in the TT SPEF (3,853 ohm against 4,214) and its driver's input slew changed little, and the driver's output slew fell (12.3 ps against 15.0 at ``report_dcalc``). The rise therefore lies in the wire between the driver and those five loads, whose resistance along the path to each load was not read. The failure is new in this layout (run 045 read 46.9 ps worst at TT). A scratch session, not part of the flow, took the leaf's wire off run 047's final database, ran an incremental global route and a detailed route at eight threads (20 minutes, ending at 0 violations, so the cleaning session's 4 markers went too), extracted it, and read 63.8 ps at ``held[154]_reg/CLK`` at TT. That trial's incremental global route routed no net (``GRT-0014 Routed nets: 0``): the leaf kept its old guides, so the trial tested the detailed route inside them and not a new route of the net. The resistors of the leaf in the two SPEFs were compared along each load's path later (``048-clock-topology.rst``). The tree's cells are frozen after the clock stage, so a stronger leaf driver or a split leaf would need the clock stage to run again.

Lane start offset
-----------------

.. list-table::
   :header-rows: 1

   * - ``make check-lane-edge``, largest abs(d)
     - run 045
     - run 047
   * - SS
     - 151.9 ps (falling first stage, over)
     - 125.3 ps (falling first stage; rising 101.1)
   * - TT
     - 118.0 ps
     - 100.7 ps
   * - FF
     - 96.5 ps
     - 85.1 ps

``scripts/probe_lane_edge.tcl`` read d = -41.1 ps on the routed database before the aim (run 045: -66.7 ps, ``046-restitch-split.rst``). The aim brought ``lclk`` to 344.1 ps and ``dclk`` to 336.1 ps at its own reading.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 045
     - run 047
   * - setup at SS; hold
     - +17.4; +2.6 ps (shift, SS)
     - +12.2 ps (``mapper.chunk_data[10]_reg`` to ``encoder.parity[37]_reg``); +4.2 ps (shift, SS, ``regs.acknowledge_reg`` to ``regs.acknowledge_seen_reg``)
   * - insertion means at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``
     - 345.6, 338.0, 341.3, 338.6 ps
     - 345.5, 339.4, 340.9, 339.0 ps
   * - skew at SS; spread SS / TT / FF
     - 58.9, 52.9, 24.6, 46.0 ps; 7.5 / 9.4 / 13.6 ps
     - 54.4, 54.1, 24.0, 46.3 ps; 6.1 / 9.8 / 14.1 ps
   * - clock slew at TT; worst signal slew
     - 46.9 ps; 0.2983 ns
     - 63.1 ps (over); 0.2915 ns (func, SS)
   * - hold-fix share, SLVT share, cells
     - 1.82%, 20.3%, 54,337
     - 1.92%, 20.3%, 54,433
   * - IR drop (``VDD``), power
     - 2.27%, 161.2 mW
     - 2.27%, 161.3 mW

The picture (``047-layout.png`` and ``layout.png``), the worst paths (``047-worst-paths.txt``) and ``signoff.csv`` come from this run. No ``--release`` judge was run, since the run did not pass.
