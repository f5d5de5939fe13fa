Run 027: ``make signoff`` whole at de49387, SIGNOFF FAIL (electrical)
=====================================================================

Run 027 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder on a fresh clone of commit de49387, at eight threads, started at 06:03 UTC and not moved. It shared the machine with run 026 until 08:12. It ended at 09:20, 3 h 17 min after the start, of which the ECO stage took 58 minutes.

Commit de49387 changed, against run 026 (46557e4): the clock stage gives ``lane_edge_choice.frame_reg`` and ``lane_run_falling_crossing.stage1_reg`` the tap on their own tree path that brings the lane start detector's offset nearest zero, and the lane edge margin check reads the ``wclk`` path that the two compared first stages share at one derate. Everything before the clock stage had the same inputs as run 026, and its databases equal run 026's.

Clock stage
-----------

``reports/lane_edge_taps.txt`` (placement estimate at SS)::

   lane_edge_choice.frame_reg               present tap clknet_lane_edge_choice_frame_reg            d   55.7 ps
   lane_edge_choice.frame_reg               tap on clknet_2_0_0_dclk_mux                             d   11.0 ps
   lane_edge_choice.frame_reg               clocked by clkbuf_tap_frame_1, d   11.0 ps
   lane_run_falling_crossing.stage1_reg     present tap clknet_leaf_11_g_lane\[0\].fifo.read_clk     d   41.5 ps
   lane_run_falling_crossing.stage1_reg     tap on clknet_0_g_lane\[0\].fifo.read_clk                d   -6.2 ps
   lane_run_falling_crossing.stage1_reg     clocked by clkbuf_tap_falling_1, d   -6.2 ps
   lane_run_crossing                        d   10.9 ps
   lane_run_falling_crossing                d   -1.2 ps

Synthesis to detailed route
---------------------------

- Hold buffers: 1,011 functional and 127 shift after the trees, 526 and 44 on the final global routes.
- Final global route: +16.25 ps of functional setup, +10.04 ps of hold, +10.04 ps of shift hold.
- Detailed route: 20,742, 3,390, 2,475, 64, 5, 3, 0 violations by iteration, written at 07:43.

ECO stage
---------

::

   eco aim: lclk   341.6 ps before, 0 pads and 0 flavour swaps,  341.6 ps after
   eco aim: dclk   327.5 ps before, 1 pads and 2 flavour swaps,  336.3 ps after
   eco aim: aclk   317.0 ps before, 1 pads and 2 flavour swaps,  336.5 ps after
   eco aim: wclk   335.3 ps before, 0 pads and 2 flavour swaps,  340.7 ps after
   eco func: no larger cell for wire10408 (BUFx24_ASAP7_75t_R) at g_lane[0].fifo.entry[129]_reg/SE
   eco func: no larger cell for wire10470 (BUFx24_ASAP7_75t_R) at g_lane[2].fifo.entry[0]_reg/SE
   eco func: no larger cell for wire10452 (BUFx24_ASAP7_75t_R) at g_lane[4].fifo.entry[128]_reg/SE
   eco func: no larger cell for load_slew10400 (BUFx24_ASAP7_75t_R) at regs.gen_word[10].gen_byte[0].gen_present.value[0]_reg/SE
   eco func: 1 nets split and 1 drivers resized for slew
   eco apply: 71 edits, 65 cells placed, 116 nets routed again

The apply route went 231, 63, 72, 75, then stayed at 63 violations for the rest of its passes (16 minutes). The cleaning session took the wires off the 69 nets that its report named and routed them again: 270, 10, 3, 0, in 23 minutes.

Sign-off
--------

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/TT: 7 pins over; worst g_lane[0].fifo.read_data[3]_reg/SE 0.3208 ns (at most 0.32)
         fail slew/func/FF: 32 pins over; worst g_lane[0].fifo.read_data[3]_reg/SE 0.3371 ns (at most 0.32)
         (the same pins in shift mode)
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed: VDD 2.2727 % (at most 2.5), VSS 2.1687 %
   figures: ... cell_area_um2=9322.1 wire_length_um=6.8251e+05 power_mw=160.71 setup_slack_ns=0.006109 hold_slack_ns=0.006074 exceptions=26 excepted_endpoints=760
   SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: electrical

The slew misses are run 026's: scan-enable pins of lane 0's FIFO on a net of 91 loads behind a ``BUFx24`` from the design repair. The ECO stage saw the pins against its 288 ps target, and could not mend them, since it mends a net of several loads only by a larger driver. Worst paths are in ``027-worst-paths.txt``: functional setup +6.1 ps at SS (``samples.hold_data[180]_reg`` on ``dclk`` to ``samples.entry[436]_reg`` on ``lclk``), functional and shift hold +6.1 ps at FF (``pingpong.capture[23]_reg`` to ``framer.prbs_word[30]_reg``).

Project checks
--------------

``11 passed, 2 failed``: sign-off and the view check failed; clocks, layout, scan, four-state, the lane edge margin and the bad input of every check passed.

The lane edge margin check passed at every corner for the first time::

   LANE EDGE SS lane_run_crossing: ... common wclk pin clkbuf_leaf_11_g_lane[0].fifo.read_clk/Y (49.8 and 49.8 ps of pessimism removed), d from -75.2 to 65.3 ps, |d| at most 75.2 ps against 150.0 (ok), edge margin 147.1 ps of 222.2
   LANE EDGE SS lane_run_falling_crossing: ... common wclk pin clkbuf_0_g_lane[0].fifo.read_clk/Y (39.8 and 39.8 ps of pessimism removed), d from -93.2 to 68.2 ps, |d| at most 93.2 ps against 150.0 (ok), edge margin 129.0 ps of 222.2
   LANE EDGE TT ... |d| at most 51.4 and 74.0 ps;  LANE EDGE FF ... |d| at most 41.2 and 60.0 ps

Without the shared path read at one derate, run 027's |d| at SS would be 49.8 and 39.8 ps wider (125.0 and 133.0 ps), still within 150 ps. The taps alone moved the centres of d from 46.6 and 76.9 ps (run 024) to -5.0 and -12.5 ps.

The view check failed one item, which run 026 passed::

   FAIL SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -3.2707 ps at lane_data[13] rise (output nets 0.50 to 1.56 fF without the load, ...)

``lane_data[13]`` is driven by a ``BUFx4`` (commit bf49547) 6.5 um from its pin, and its output net reads 1.56 fF in this run. The model leaves out the wire between the output cell and the pin, which behind ``BUFx4`` reads about 2.1 ps early per fF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 341.6 / 340.8 / 338.2 / 340.5 ps
     - 341.6 / 339.2 / 340.4 / 340.7 ps
   * - skew at SS
     - 63.7 / 42.4 / 25.1 / 9.5 ps
     - 64.2 / 59.8 / 24.5 / 43.4 ps (the two tapped flops are the earliest of ``dclk`` and ``wclk``)
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT / FF
     - 3.4 / 7.9 / 11.7 ps
     - 2.4 / 7.1 / 11.7 ps
   * - standard cells, hold-fix share, SLVT share, utilization
     -
     - 54,044, 1.91%, 20.7%, 48.1%
   * - static IR drop, worse rail; power
     -
     - 2.27% (15.9 mV, ``VDD``); 160.7 mW (estimate)
   * - worst setup at SS, worst hold
     - +2.7 ps, +3.9 ps
     - +6.1 ps, +6.1 ps

``runs/027-layout.png`` is run 027's final database (``flow/picture.tcl``).
