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
