Run 023: ``make signoff`` with run 022's misses fixed at their causes
=====================================================================

Run 023 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder, started at 00:21 UTC on a fresh clone of commit 3a1c074, at eight threads. It ended at 02:47, 2 h 25 min later, with ``SIGNOFF FAIL`` and 10 of the project's 13 checks passed. The clone's ``runs/signoff.csv`` is not committed.

Commit 3a1c074 changed, against run 022:

- shift constraints: no hold check at the D pins of ``lane_run_crossing.stage1_reg`` and ``lane_edge_choice.frame_crossing.stage1_reg``, chain flops that store their scan input while the chains shift;
- clock stage: a register left on a trunk net more than 50 um from its driver gets a leaf buffer of its own (``lane_edge_choice.frame_reg``);
- repair and global-route stages: ``scan_en`` and ``test_mode`` freed from their case analysis for the design repair;
- detailed placement: every buffer alone on a port's net set before its pin, the 821 that synthesis left as well as the flow's 845;
- ``scripts/check_lane_edge.tcl``, the lane edge margin check, with its bad input, in ``make signoff``.

Synthesis to detailed route
---------------------------

- The fill stage was written at 00:58, 36 minutes from the start. ``lane_edge_choice.frame_reg`` was given ``clkbuf_lane_edge_choice_frame_reg``, fed from ``clknet_3_1_0_dclk_mux``.
- Chains of 1,011 to 285 flops, ending 4.6 to 151.8 um from their ``scan_out`` pins.
- Hold buffers: 935 functional and 1,135 shift at the repair after the trees, 53 and 264 on the final global routes. The setup guard kept 47 and 212 nets from shift-mode repair.
- The final global route's functional session read -2.3 ps of setup before its repair (run 022: -213.3 ps, the lane start flag behind its two shift-mode hold buffers). Its design repair found 19 slew violations (run 022: 5), the scan-enable nets among them. After repair: +9.98 ps of functional setup, +10.01 ps of hold, +9.87 ps of shift hold, no overflow.
- Detailed route: 20,507, 3,324, 2,540, 70, 8, 7, 7, 0 violations by iteration, 51 minutes.

ECO stage
---------

::

   eco aim: lclk   344.2 ps before, 0 pads and 0 flavour swaps,  344.2 ps after
   eco aim: dclk   325.2 ps before, 1 pads and 1 flavour swaps,  337.1 ps after
   eco aim: aclk   317.6 ps before, 1 pads and 2 flavour swaps,  337.0 ps after
   eco aim: wclk   333.7 ps before, 0 pads and 2 flavour swaps,  339.1 ps after
   eco func: before, 18 setup endpoints under 6.0 ps, 0 hold endpoints under 0 ps, 0 under 3.0 ps
   eco func: 20 cells swapped to SLVT for setup
   eco func: 3 nets split and 3 drivers resized for slew
   eco shift: before, 0 setup endpoints under 6.0 ps, 8 hold endpoints under 0 ps, 48 under 3.0 ps
   eco shift: hold at g_lane[2].fifo.read_data[10]_reg/D left at 1.3 ps, functional setup 24.7 ps
   eco apply: 80 edits, 55 cells placed, 110 nets routed again

The apply route went 303, 2, 2, 0 with no DRT-1231 stop, and the cleaning session found no net to route again. The stage took 25 minutes (run 022: 1 h 9 min).

Sign-off
--------

The views were written by 02:20 and ``signoff run`` ended at 02:33::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row jtx_link:electrical: remove the row
   OPEN  slack        43 of 45 items passed
           fail setup/func/SS: -0.005592 ns (at least 0), g_lane[2].fifo.read_pointer[0]_reg/QN to g_lane[2].fifo.read_data[15]_reg/D; 1 of 24201 endpoints miss
           fail hold/shift/SS: -0.002578 ns (at least 0), axi_wdata[12] to regs.gen_word[2].gen_byte[1].gen_present.value[4]_reg/D; 2 of 24195 endpoints miss, by 0.004791 ns in all
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row jtx_link:clocks: remove the row
   SIGNOFF FAIL jtx_link (not signed off): 25 passed; failed: clocks, electrical; open: slack

Run 022's misses in crossings, clocks and electrical are gone: the clock pin slew at TT is at most 50.2 ps (``pingpong.g_preload[2].held[117]_reg/CLK``), and the worst signal slew 0.297 ns at SS (``encoder.row_data[179]_reg/SI``) and 0.308 ns at FF (``pingpong.capture[142]_reg/SE``), against 0.32 ns. The lane start flag meets its 150 ps bound with 16.4 ps (rising synchronizer) and 36.5 ps (falling), and the frame reference with 13.8 ps. The two checks failed only for the pending rows that the fixes had made stale. Placement, size, structure, grid, macros, design, bench, crossings, equivalence, coverage, parasitics, corners, frozen, mutants, LVS, gate-level simulation, RTL, power, routing, DRC (68 of 338 windows), IR, constrained, exceptions, SDC and goals passed; lock (the clone has no locked copy beside it), antenna, rebuilt, levels, faults and record had nothing to judge.

The two slack misses (``023-worst-paths.txt``):

- Functional setup, -5.6 ps at SS: the lane FIFO read path from ``read_pointer[0]`` to ``read_data[15]`` passes three 110 ps ``HB4xp67`` hold buffers and the ECO stage's ``eco_shift_hold_25`` (``HB1xp67``, 35 ps). The hold buffers serve the FIFO entries, which launch on ``lclk``: in shift mode ``sclk`` reaches the ``lclk`` registers about 180 ps before the ``wclk`` registers, so shift-mode repair delays every entry-to-read-register D path, and the functional read path from the pointer shares the last cells. The ECO stage's shift session then took the new cell's cost as twice the hold it gained at the corner that asked for it, 24 ps against the guard's 34.5 ps of functional setup, while the cell cost 40 ps at SS.
- Shift hold, -2.6 ps at SS: the port path from ``axi_wdata[12]`` into a register behind an ``aclk`` clock gate, in the domain that the ECO stage had padded by one buffer. The stage had left it at 3 ps or more, and the pads' and the stage's own nets, which carry no wire when judged, took the rest once routed.

Project checks and figures
--------------------------

``scripts/signoff.sh`` ended with ``10 passed, 3 failed``: the sign-off command, the view check and the lane edge margin check. Clocks, layout, scan, four-state, and the bad inputs of each check, the new one included, passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 341.1 / 339.9 / 338.6 / 341.4 ps
     - 344.2 / 340.4 / 341.0 / 338.9 ps
   * - skew at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 64.1 / 43.9 / 25.3 / 9.5 ps
     - 68.1 / 39.7 / 25.0 / 9.9 ps
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT / FF
     - 2.6 / 7.2 ps / not recorded
     - 3.8 / 9.0 / 13.4 ps
   * - standard cells, hold-fix share, SLVT share
     - 55,320, 3.17%, 20.1%
     - 55,326, 3.27%, 19.7%
   * - utilization, outline
     - 48.4%, 33,035 um2
     - 48.5%, 33,035 um2
   * - static IR drop, worse rail
     - 2.27% (15.9 mV)
     - 2.27% (15.9 mV, ``VDD``), against 2.5%
   * - wire, power
     - 682,850 um, 160.8 mW
     - 682,570 um, 160.8 mW (estimate)
   * - ECO stage
     - 1 h 9 min, 175 edits
     - 25 min, 80 edits

View check. The lane outputs, which failed by up to 10.0 ps in run 022, now read at most 4.0 ps early at SS (nets of 0.54 to 1.29 fF) and pass at TT and FF. Seven items failed::

   FAIL SS observation bus clock-to-output dclk: 512 ports, 1024 arcs, worst difference -4.0310 ps at obs_out[266] rise (output nets 0.54 to 1.36 fF without the load, ...)
   FAIL SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -3.9974 ps at lane_data[239] rise (output nets 0.54 to 1.29 fF without the load, ...)
   FAIL SS scan clock-to-output dclk: 5 ports, 10 arcs, worst difference -5.6895 ps at scan_out[13] rise (output nets 0.29 to 0.68 fF without the load, ...)
   FAIL SS scan clock-to-output lclk: 9 ports, 18 arcs, worst difference -6.4319 ps at scan_out[8] rise (output nets 0.35 to 0.79 fF without the load, ...)
   FAIL TT scan clock-to-output dclk: ... -3.8646 ps at scan_out[13] rise
   FAIL TT scan clock-to-output lclk: ... -4.3234 ps at scan_out[8] rise
   FAIL FF scan clock-to-output lclk: ... -3.1208 ps at scan_out[8] rise

The worst outputs are driven by the ECO stage's shift-mode hold cells: ``lane_data[239]`` and ``scan_out[8]`` each by an ``HB1xp67``, a weak cell whose delay grows fastest with the wire that the model leaves out. The ``obs_out`` pins are driven by the ``BUFx2`` buffers from synthesis, now set before their pins, over nets of up to 1.36 fF, which the 3 ps tolerance allows up to about 1 fF.

Lane edge margin check (SS, TT, FF; FF passed)::

   LANE EDGE SS lane_run_crossing: flag 393.6 to 462.9 ps, wclk 315.8 to 366.5 ps, d from -75.9 to 176.5 ps, |d| at most 176.5 ps against 150.0 (over), edge margin 45.7 ps of 222.2
   LANE EDGE SS lane_run_falling_crossing: flag 393.6 to 462.8 ps, wclk 342.6 to 401.3 ps, d from -49.1 to 211.3 ps, |d| at most 211.3 ps against 150.0 (over), edge margin 10.9 ps of 222.2
   LANE EDGE TT lane_run_falling_crossing: ... |d| at most 150.2 ps against 150.0 (over), edge margin 72.0 ps of 222.2
   LANE EDGE FF lane_run_falling_crossing: ... |d| at most 120.0 ps against 150.0 (ok), edge margin 102.2 ps of 222.2

The two data paths are alike at SS (frame 111.8 ps, flag 106.6 ps, late), so the offset comes from the clocks: the ``dclk`` falling edge reaches ``frame_reg`` about 48 ps after ``lclk`` reaches ``framer.lane_run_reg`` (late arrivals), and the falling ``wclk`` edge reaches ``lane_run_falling_crossing`` about 30 ps after the rising edge reaches its neighbours on the same leaf. The check also takes late and early arrivals at their extremes on the two first stages, which share one leaf, and that pessimism adds about 50 ps. The bad input (``dclk`` 250 ps late) failed as it must, at 426.5 and 461.3 ps.

What this run decided
---------------------

Run 022's four sign-off misses were fixed at their causes. The two slack misses left have one cause each, both in the shift-mode hold work: hold buffers on D paths that carry nothing while the chains shift, and a delay cell costed by a rule that underestimates it. Commit 3035427 gives the lane FIFO read registers' D pins from the entries no shift-mode hold check, as the functional mode does, costs an ECO delay cell by the late arrival it adds, over a 150 ps guard, and raises the ECO hold target to 6 ps. Run 024 is the whole run of those changes.

``runs/023-layout.png`` is run 023's final database (``flow/picture.tcl``).
