Run 022: ``make signoff`` with the S1 fix and the new flow
==========================================================

Run 022 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder, started at 20:15 UTC on a fresh clone of commit 5f594a1, at eight threads. At 20:41, while the detailed route ran, the clone was moved to commit 2d3f5f5, whose only change is ``flow/eco.tcl`` (the ECO stage's setup target and the trim of padded trees, from run 020). ``make`` reached the ECO stage after that, so every stage ran on the files of commit 2d3f5f5, and the stages before the ECO stage had the same inputs at both commits.

Synthesis to detailed route
---------------------------

- Synthesis 1.4 minutes, fill stage written at 20:43, 28 minutes from the start. Two falling-edge flops (``DFFLQNx1``) stay off the chains.
- 845 port buffers before placement, set before their pins: placed wire 567,415 um after legalization in the trial of the fix.
- Chains of 1,011 to 285 flops, ending 4.4 to 139.7 um from their ``scan_out`` pins.
- Hold buffers: 979 functional and 1,132 shift at the repair after the trees, 569 and 154 on the final global routes. The setup guard kept 69 and 199 endpoints from shift-mode repair.
- Final global route: +7.56 ps of functional setup and +9.53 ps of hold, +9.90 ps of shift hold, no overflow.
- Detailed route: 21,019, 3,326, 2,463, 67, 4, 3, 3, 0 violations by iteration, 51 minutes.

ECO stage
---------

::

   eco aim: lclk   341.1 ps before, 0 pads and 0 flavour swaps,  341.1 ps after
   eco aim: dclk   324.7 ps before, 1 pads and 1 flavour swaps,  337.0 ps after
   eco aim: aclk   318.2 ps before, 1 pads and 0 flavour swaps,  335.3 ps after
   eco aim: wclk   332.7 ps before, 0 pads and 1 flavour swaps,  341.3 ps after
   eco func: before, 9 setup endpoints under 6.0 ps, 0 hold endpoints under 0 ps, 0 under 3.0 ps
   eco func: setup still failing at lane_run_crossing.stage1_reg/D: -93.1 ps
   eco func: setup still failing at lane_run_falling_crossing.stage1_reg/D: -64.3 ps
   eco shift: before, 0 setup endpoints under 6.0 ps, 44 hold endpoints under 0 ps, 159 under 3.0 ps
   eco shift: hold at lane_run_crossing.stage1_reg/D left at -31.8 ps, functional setup -93.1 ps
   eco apply: 175 edits, 164 cells placed, 327 nets routed again

The lane start flag misses the new 150 ps bound into both of its ``wclk`` synchronizers. The flops stand within 2 um of each other (``framer.lane_run_reg`` at 227.2, 37.8 um and ``lane_run_crossing.stage1_reg`` at 228.3, 38.3 um), and the flow's timing on the routed database reads the path as::

   framer.lane_run_reg/QN (SDFHx1_ASAP7_75t_L)         64.83
   hold13594/Y (HB4xp67_ASAP7_75t_R)                  113.79
   hold13441/Y (HB4xp67_ASAP7_75t_R)                  113.76
   framer.u4777/Y (INVx1_ASAP7_75t_SL)                 20.16
   max_delay 150.00, library setup time -25.07, slack -187.82

Two hold buffers of 114 ps each sit on it. In shift mode the flag and the synchronizer share ``sclk``, and the shift sessions of the repair stages repaired the hold of that short path. The functional bound had not been broken yet when the functional session wrote its setup guard (endpoints within 40 ps of a failure), so the guard did not cover it, and a shift session cannot see what the buffers cost in functional mode. The same happened to the falling-edge synchronizer. This is the hold buffer of run 017 again, on a path with more slack than the guard's window and a tighter bound than before.

The apply route stopped once with DRT-1231 (``Pin framer.lane_word\[139\]_reg/SE does not have access point``, a net that no edit touched, as in run 019's trial) and started again. It then stood at 270 violations from its fourth pass to its 64th (627, 293, 277, 270, ...), 151 of them shorts; the nets with the most were ``eco_func_slew_1_net`` (26), ``chunk_data[168]`` (18) and ``encoder.u2981`` (15). The cleaning session took the wires off the 246 nets that the report names and routed them to no violation (1,078, 40, 11, 5, 1, 0). The ECO stage took 1 h 9 min, against 25 minutes in run 020, where no restart and no cleaning were needed.

``runs/022-layout.png`` is the final database of run 022 (``flow/picture.tcl``, supply wires hidden).

Sign-off
--------

The views were written by 22:45 and ``signoff run`` ended at 23:03::

   FAIL  crossings    7 of 9 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: lane_edge_choice.edge_used[1]_reg (lclk) to lane_edge_choice.select_crossing.stage1_reg (wclk)
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 29 pins over; worst mapper.raw[207]_reg/SE 0.3644 ns (at most 0.32)
   FAIL  slack        40 of 45 items passed
           fail setup/func/SS: -0.093121 ns (at least 0), framer.lane_run_reg/QN to lane_run_crossing.stage1_reg/D; 2 of 24201 endpoints miss
           fail hold/shift/SS: -0.031565 ns (at least 0), framer.lane_run_reg/QN to lane_run_crossing.stage1_reg/D; 1 of 24197 endpoints miss
   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 87.528 ps (at most 60), lane_edge_choice.frame_reg/CLK; 1 of 11727 pins over
   SIGNOFF FAIL jtx_link (not signed off): 24 passed; failed: crossings, slack, clocks, electrical

Bench, gate-level simulation, coverage, mutants, equivalence, frozen, placement, routing, LVS, DRC (68 of 338 windows), grid, power, IR and goals passed. The figures that the run wrote to the clone's ``runs/signoff.csv`` are not committed, since that file holds the signed-off run's.

- Crossings: the entry for the lane edge select named ``lane_edge_choice.edge_used``, which matches no register. With ``lane_edge_choice.edge_used[1]_reg``, ``signoff run --only crossings`` on run 022's database passed (commit after this run).
- Slack: the lane start flag, as the ECO stage found it. Apart from it, functional hold is +2.7 ps at FF, +6.2 ps at TT and +7.2 ps at SS, and no other endpoint misses setup.
- Clocks: ``lane_edge_choice.frame_reg``, one of the two falling-edge flops, was placed at 127.9, 48.1 um, between the ``dclk`` registers in the west and its ``wclk`` synchronizer at 222.3, 48.1 um, and hangs on ``clknet_3_2_0_dclk_mux``, driven by a ``BUFx12f`` at 20.9, 43.3 um.
- Electrical: the scan-enable nets. The ECO stage's functional session saw them but resizes the driver of a net with several loads only, and reported ``no larger cell`` for their ``BUFx24`` drivers (``wire10380 (BUFx24_ASAP7_75t_R) at samples.entry[1010]_reg/SE``); such a net needs splitting, which the stage does only for nets with one load.

Against run 017, on the project's checks (all passed: clocks, layout, scan, four-state, each with its bad input):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 022
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 336.5 / 337.9 / 344.5 / 332.5 ps
     - 341.1 / 339.9 / 338.6 / 341.4 ps
   * - skew at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 70.7 / 19.2 / 22.6 / 16.3 ps
     - 64.1 / 43.9 / 25.3 / 9.5 ps
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT
     - 8.0 / 2.7 ps
     - 2.6 / 7.2 ps
   * - standard cells, hold-fix share, SLVT share
     - 57,015, 4.92%, 19.3%
     - 55,320, 3.17%, 20.1%
   * - utilization, outline
     - 48.4%, 33,035 um2
     - 48.4%, 33,035 um2
   * - static IR drop, worse rail
     - 2.28% (16.0 mV)
     - 2.27% (15.9 mV), against 2.5%
   * - wire, power
     - 690,404 um, 160.2 mW
     - 682,850 um, 160.8 mW (estimate)
   * - post-route stages
     - four, 3 h 20 min
     - one, 1 h 7 min

The view check (``make check-views``) failed on the lanes only: ``FAIL SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -9.9758 ps at lane_data[7] rise (output nets 0.20 to 3.46 fF without the load)``, and the same at TT (-6.8 ps) and FF (-4.9 ps). The AXI outputs, which failed on run 020's database, passed. The lane outputs are driven by buffers that synthesis made, so the placement stage adds no port buffer there and the detailed placement stage does not move them.

``scripts/signoff.sh`` ended at 23:16 with ``9 passed, 2 failed`` (the sign-off command and the view check), 3 h 1 min after the start. The view check's bad input failed as it must (``PASS views-fault``).

``make timing-report`` on the final database (``flow/timing_report.tcl``)::

   func  SS setup worst    -93.1 ps  failing endpoints     2  total     -157.5 ps
   func  SS hold worst      7.2 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst    -15.8 ps  failing endpoints     1  total      -15.8 ps
   func  TT hold worst      6.2 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst     24.3 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.3 ps  failing endpoints     0  total        0.0 ps
   func  slew: 29 pins over the limit (reports/final_slew_func.txt)
   shift SS hold worst    -31.6 ps  failing endpoints     3  total      -31.9 ps
   shift TT hold worst    -18.8 ps  failing endpoints     1  total      -18.8 ps
   shift FF hold worst    -10.9 ps  failing endpoints     1  total      -10.9 ps

Worst paths: ``022-worst-paths.txt``.
