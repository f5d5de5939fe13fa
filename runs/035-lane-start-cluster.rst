Run 035: the lane start cluster, judged at the clock stage and at global route on run 034's placement
=====================================================================================================

The trials ran the detailed placement, clock, repair and global route stages by hand at four threads in a clone whose build folder held a copy of run 034's ``6_stitch.odb`` (run 034 is the whole run of 73e3800, the head before this change). Figures are at SS in functional mode, from one-corner sessions on the placement estimate (clock stage) and on the global routes (``10_groute.odb``). Four threads give another legalization than eight, so the trial's figures are close to, not equal to, what a whole run gives.

Why the flop beside its synchronizer went wrong (run 033, trial B)
------------------------------------------------------------------

Global placement had left ``lane_edge_choice.frame_reg`` at (97.1, 39.5) um and the frame path's inverter ``_0155_`` beside the synchronizer at (226.8, 38.7). Timing-driven placement had put a buffer on the 130 um wire, ``place9210`` (BUFx6f), next to the flop. Setting the flop alone beside the synchronizer left that buffer behind, so the path ran 130 um back to the buffer and 130 um forward again, and the unit flop drove the first leg::

   before  frame_reg/QN  2.1 fF  38.1 ps slew   70.0 ps   place9210/Y  37.6 ps   _0155_/Y  68.1 ps   slack -60.9 ps
   after   frame_reg/QN 23.7 fF 228.8 ps slew  150.5 ps   place9210/Y 118.9 ps   _0155_/Y  72.5 ps   slack -228.0 ps

That is the 130 ps rise of the lane start offset that trial B read at the clock stage. The flop's clock moved too (its own leaf, 362.6 ps against 306.3 ps), but the data path took the larger part.

The cluster (detailed placement stage)
--------------------------------------

The stage now sets 20 cells together: ``framer.lane_run_reg``, ``lane_edge_choice.frame_reg``, the cells on their paths to the three first stages, the three synchronizers, the detector's ``wclk`` flops and two buffers that take the other loads of the flag's nets. Buffers on the old wire are taken out (one, ``place9210``). The site is the median of the 48 outside pins on the cluster's nets of 16 pins or fewer, (228.7, 39.1) um, which is where global placement had already put the flag's synchronizers. With the synthesis cells the flag path kept only 14.5 ps of its 150 ps bound at the clock stage (71.6 ps in the RVT flop, 34.7 ps in a unit RVT inverter), so the two launching flops and the two inverters take the SLVT flavour, the inverters at twice the unit drive::

   log:  detail place: 20 lane start cells set at (228.7, 39.1) um, the median of 48 outside pins, 1 buffers taken off their paths

.. list-table::
   :header-rows: 1

   * - SS, functional
     - run 034 (73e3800), global route
     - cluster, clock stage
     - cluster, global route
   * - frame path, slack to 150 ps
     - +7.6 ps
     - +58.7 ps
     - +56.1 ps
   * - flag path, rising first stage
     - +16.8 ps
     - +50.7 ps
     - +47.1 ps
   * - flag path, falling first stage
     - +34.9 ps
     - +63.3 ps
     - +59.7 ps
   * - lane start offset d, rising and falling (centre)
     - -7.1 and -49.7 ps
     - +5.5 and -7.9 ps
     - +15.6 and -1.5 ps
   * - ``dclk`` skew
     - 58.1 ps
     - 29.6 ps
     - 31.3 ps
   * - ``wclk`` skew
     - 72.4 ps
     - 48.3 ps
     - 50.3 ps

The clock stage's tap choice is unchanged. The frame flop stays on its own leaf (clock 342.1 ps against the domain's 321.0 to 350.6), and the falling first stage takes a tap 44 ps early, within the skew guard, for d of -9.8 ps. The extracted routes and the lane edge margin check at every corner are left to the whole run.

Not kept from this trial: the global-route database of the four-thread trial read -91.6 ps of setup at SS on ``samples.hold_data[246]_reg`` to ``samples.entry[1014]_reg`` through three ``HB4xp67`` hold cells. That path is not part of the cluster; it is the sample buffer's hold repair, which the next record takes up.
