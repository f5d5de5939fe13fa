Run 024: ``make signoff`` whole, SIGNOFF PASS
=============================================

Run 024 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder, started at 02:39 UTC on a fresh clone of commit c922602, at eight threads. At 03:52, while the detailed route ran, the clone was moved to commit 3ed6756, whose only flow change is ``flow/eco.tcl``: the trial of commit 3035427's ECO stage on run 023's routed database (run 025) had stopped in its functional session with ``STA-2200`` on an output port, in the code that this run's ECO stage would otherwise have run. ``make`` hashed the ECO stage's inputs at 03:53, after the route, so the ECO stage and every later step ran on the files of 3ed6756, and the stages before it had the same inputs at both commits. The flow ended at 04:29 and ``signoff run`` at 04:47.

Commit c922602 changed, against run 023 (commit 3a1c074): no shift-mode hold check on the lane FIFO read registers' D pins from the entries, the ECO stage's delay cell costed by the late arrival that it adds over a 150 ps guard, its hold target raised to 6 ps, and the stale pending rows removed.

Synthesis to detailed route
---------------------------

- The fill stage was written at 03:04, 25 minutes from the start; every stage up to the trees is as in run 023.
- Hold buffers: 935 functional and 130 shift at the repair after the trees (run 023: 935 and 1,135), 386 and 81 on the final global routes. The setup guard kept 47 and 152 nets from shift-mode repair.
- Final global route: +10.31 ps of functional setup, +9.83 ps of hold, +10.00 ps of shift hold, no overflow.
- Detailed route: 20,441, 3,523, 2,374, 78, 5, 5, 0 violations by iteration, 49 minutes.

ECO stage
---------

::

   eco aim: lclk   343.0 ps before, 0 pads and 0 flavour swaps,  343.0 ps after
   eco aim: dclk   323.8 ps before, 1 pads and 1 flavour swaps,  335.8 ps after
   eco aim: aclk   317.2 ps before, 1 pads and 2 flavour swaps,  336.6 ps after
   eco aim: wclk   330.7 ps before, 1 pads and 3 flavour swaps,  337.6 ps after
   eco func: before, 6 setup endpoints under 6.0 ps, 0 hold endpoints under 0 ps, 15 under 6.0 ps
   eco func: 7 cells swapped to SLVT for setup
   eco func: 2 nets split and 0 drivers resized for slew
   eco shift: before, 0 setup endpoints under 6.0 ps, 6 hold endpoints under 0 ps, 26 under 6.0 ps
   eco shift: 0 hold endpoints left for functional setup
   eco apply: 59 edits, 46 cells placed, 90 nets routed again

The apply route went 174, 8, 4, 0 with no DRT-1231 stop, and the cleaning session had nothing to do. The stage took 30 minutes.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   figures: ... cell_area_um2=9308.8 wire_length_um=6.817e+05 power_mw=160.53 period_ns=0.88889 setup_slack_ns=0.00488 hold_slack_ns=0.003758 timed_endpoints=50024 exceptions=26 excepted_endpoints=760 max_delays_ns=4.15
   SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check that applies passed: placement, size, structure, grid, design, bench, macros, crossings, equivalence, parasitics, electrical, coverage, slack, corners, mutants, frozen, LVS, power, gate-level simulation, RTL, routing, IR, DRC (68 of 338 windows), clocks, constrained, exceptions, SDC and goals. Lock had nothing to compare in the clone, which has no locked copy beside it; ``signoff lock`` in the repository compares it. The run's figures are committed in ``runs/signoff.csv``.

Worst paths (``024-worst-paths.txt``): functional setup +4.9 ps at SS (``samples.hold_data[247]_reg`` on ``dclk`` to ``samples.entry[1271]_reg`` on ``lclk``), functional hold +7.3 ps at FF, shift hold +3.8 ps at SS (the port ``axi_wdata[7]`` into a register behind an ``aclk`` clock gate).

Project checks and figures
--------------------------

``scripts/signoff.sh`` ended at 05:01, 2 h 22 min after the start, with ``11 passed, 2 failed``: clocks, layout, scan, four-state and the bad input of every check passed; the view check and the lane edge margin check failed.

The view check failed three clock-to-output items, all behind ``BUFx2`` buffers from synthesis (commit bf49547, not in this run, gives them ``BUFx4``); the ``scan_out`` items, which failed in run 023 behind the ECO stage's hold cells, passed::

   FAIL SS observation bus clock-to-output dclk: 512 ports, 1024 arcs, worst difference -4.4649 ps at obs_out[263] rise (output nets 0.52 to 1.49 fF without the load, ...)
   FAIL SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -4.2405 ps at lane_data[239] rise (output nets 0.54 to 1.32 fF without the load, ...)
   FAIL TT observation bus clock-to-output dclk: 512 ports, 1024 arcs, worst difference -3.0766 ps at obs_out[263] rise (output nets 0.52 to 1.49 fF without the load, ...)

The lane edge margin check failed at SS and passed at TT and FF::

   LANE EDGE SS lane_run_crossing: flag 389.4 to 458.7 ps, wclk 316.0 to 366.7 ps, d from -78.7 to 172.0 ps, |d| at most 172.0 ps against 150.0 (over), edge margin 50.2 ps of 222.2
   LANE EDGE SS lane_run_falling_crossing: flag 389.4 to 458.7 ps, wclk 343.6 to 399.5 ps, d from -51.0 to 204.8 ps, |d| at most 204.8 ps against 150.0 (over), edge margin 17.4 ps of 222.2
   LANE EDGE TT lane_run_falling_crossing: ... |d| at most 143.0 ps against 150.0 (ok), edge margin 79.2 ps of 222.2
   LANE EDGE FF lane_run_falling_crossing: ... |d| at most 113.2 ps against 150.0 (ok), edge margin 109.0 ps of 222.2

Its cause is run 023's: the ``dclk`` falling edge at ``lane_edge_choice.frame_reg`` and the falling ``wclk`` edge at ``lane_run_falling_crossing`` arrive later than the rising edges that they are compared with, and the check takes early and late arrivals at their extremes on two first stages that share one leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 344.2 / 340.4 / 341.0 / 338.9 ps
     - 343.0 / 338.7 / 341.0 / 340.5 ps
   * - skew at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 68.1 / 39.7 / 25.0 / 9.9 ps
     - 67.0 / 44.5 / 24.7 / 10.4 ps
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT / FF
     - 3.8 / 9.0 / 13.4 ps
     - 4.3 / 8.2 / 12.8 ps
   * - standard cells, hold-fix share, SLVT share
     - 55,326, 3.27%, 19.7%
     - 54,128, 2.01%, 20.1%
   * - utilization, outline
     - 48.5%, 33,035 um2
     - 48.1%, 33,035 um2
   * - static IR drop, worse rail
     - 2.27% (15.9 mV)
     - 2.27% (15.9 mV, ``VDD``), against 2.5%
   * - wire, power
     - 682,570 um, 160.8 mW
     - 681,700 um, 160.5 mW (estimate)
   * - worst setup at SS, worst hold
     - -5.6 ps, -2.6 ps
     - +4.9 ps, +3.8 ps
   * - ECO stage
     - 25 min, 80 edits
     - 30 min, 59 edits

``runs/024-layout.png`` and ``runs/layout.png`` are run 024's final database (``flow/picture.tcl``).
