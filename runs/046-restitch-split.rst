Run 046: the scan restitch keeps the lane start split buffer
============================================================

``SIGNOFF_RECORD=1 make signoff`` at 71b4653 in a fresh clone whose build folder was a copy of run 045's, at eight threads, from 02:22 to 04:08 UTC. ``flow/cts.tcl`` and ``flow/layout_config.tcl`` changed, so make ran again from the clock stage on run 044's detailed placement. The ECO stage's apply route stopped with DRT-1231 three times and the stage failed at its limit of three attempts, so the run ended without a final database. Run 047 continues it from the ECO stage.

Cause of the offset gap
-----------------------

Run 045 left the lane start offset d about 33 ps lower on the clock stage's own database than the clock stage's tap report (``045-eco-pads.rst``). A session that loads run 044's ``8_cts.odb`` with the clock stage's own setup and derates reads the same -52.5 ps as ``scripts/probe_lane_edge.tcl`` (-52.6 ps), so the two readings do not differ in method. The clocks at the three flops also agree with the tap report within 3 ps (``framer.lane_run_reg`` 386.6 against 386.5 ps). The difference lies in the flag's data path:

.. list-table::
   :header-rows: 1

   * - Database
     - loads of ``framer.lane_run_reg/QN``
     - flag data path at SS
   * - run 044, ``7_dpl.odb``
     - ``lane_start_split_1/A``, ``framer.u4618/A``
     - not read
   * - run 044, ``8_cts.odb``
     - ``pingpong.g_half[0].g_row[1].held[101]_reg/SI`` (about 33 um away), ``framer.u4618/A``
     - 104.1 ps (the flop's output at 10.2 fF)
   * - run 046, ``8_cts.odb``
     - ``lane_start_split_1/A``, ``framer.u4618/A``
     - 68.1 ps

The detailed placement stage hangs every load of the lane start path outside its cluster on a split buffer, the next scan input among them. The clock stage chooses its taps on that netlist and then orders the scan chains again. That restitch joined the next scan input to the flag flop's own output net, so the split buffer was left without a load and removed with the other unloaded scan buffers. Since 71b4653 the restitch hangs the next scan input on the split buffer's branch.

Figures
-------

The clock stage took the same taps as run 044 (the tap report is the same line for line: ``clkbuf_tap_frame_2``, one delay buffer on the flag flop, ``clkbuf_tap_falling_1``), and ``restitch`` removed 58 buffers (run 044: 59). ``scripts/probe_lane_edge.tcl`` (unit derates, centre of the arrivals, rising first stage, before the ECO stage's aim):

.. list-table::
   :header-rows: 1

   * - Database
     - run 045 (run 044's layout)
     - run 046
   * - clock stage, ``8_cts.odb``, placement estimate
     - -52.6 ps (flag part 136.5)
     - -16.6 ps (flag part 100.5)
   * - global route, ``10_groute.odb``, placement estimate
     - not read
     - -16.6 ps
   * - detailed route, ``12_route.odb``, the aim's extraction
     - -66.7 ps
     - -41.1 ps

From the clock stage to the extracted routes d fell 24.5 ps, against 14.1 ps in run 045: ``dclk`` at the frame flop fell 47.5 ps (374.0 to 326.5 ps) and ``lclk`` at the flag flop 22.1 ps (386.0 to 363.9 ps). The placement estimate of the clock arrivals is therefore still the larger error left in the clock stage's aim of d.

Global route had no overflow (25.5% usage); functional setup read +11.0 ps and hold +9.6 ps after its repair, shift hold +9.8 ps. The detailed route took 34.9 minutes.

ECO stage
---------

``eco apply: 125 edits, 118 cells placed, 234 nets routed again``. The apply route stopped with DRT-1231 at ``pingpong.g_half[1].g_row[1].held[30]_reg/SE`` (attempt 1, iteration 0), ``g_lane[0].fifo.entry[90]_reg/SE`` (attempt 2, iteration 0) and ``encoder.u26288/A`` (attempt 3, iteration 2, 238 violations), each on a net that no edit touched, and the stage stopped at its limit of three attempts. Commit 6d5b9e6 raises the limit to six, and run 047 continues from the ECO stage (``047-eco-retry.rst``).
