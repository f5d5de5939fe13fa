Run 034: the head before the lane start cluster, up to the ECO stage
====================================================================

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of 73e3800 with an empty build folder at eight threads, started at 22:09 UTC. It ran through the ECO stage and the GDS, and was stopped at 00:26 in the view sessions to free the cores for run 038, since its ECO judge had already found the frame path short. It gave the databases that runs 035 to 037 were judged on.

Clock stage
-----------

The lane start taps came out as in run 033's trial A on run 030's placement (this commit reproduces run 030 up to the clock stage)::

   lane_edge_choice.frame_reg               clocked by clkbuf_tap_frame_1, d   39.7 ps
   lane_run_falling_crossing.stage1_reg     clocked by clkbuf_tap_falling_2, d   -5.0 ps

ECO stage
---------

The functional judge read the frame path on the extracted routes after its edits: ``eco func: setup still failing at lane_edge_choice.frame_crossing.stage1_reg/D: -1.0 ps``. Every cell on the path was SLVT already, so the stage had nothing left to swap. Slew was mended by sharing ``wire10507`` (BUFx24, 75 loads) with a second driver and three splits; no pin was over the limit after the edits.

The apply session (``eco apply: 53 edits, 49 cells placed, 97 nets routed again``) took 30 minutes and the cleaning session 8:

.. list-table::
   :header-rows: 1

   * - Session
     - Violations by pass
   * - apply, attempt 1
     - stopped in the first pass: ``[ERROR DRT-1231] Pin samples.entry\[590\]_reg/SE does not have access point``
   * - apply, attempt 2 (``net10497`` routed again)
     - 490, 207, 201, then 194 for the remaining 61 passes
   * - clean (129 nets lose their wires)
     - 793, 44, 22, 1, 1, 0

The stalled 194 were 129 shorts, 33 end-of-line keep-outs, 14 cut spacing table faults, 10 metal spacing faults, 6 cut shorts and 2 end-of-line spacing faults, most between nets that the edits had changed (``eco_func_slew_12_net``, ``eco_func_slew_14_net``) and their neighbours.

Why the scan-enable pin lost its access
---------------------------------------

The apply placement was written again from ``12_route.odb`` and ``eco_edits.txt`` in a probe session, stopped after legalization. No new or resized cell lies within 3 um of ``samples.entry[590]_reg`` in its own row or the rows above and below; its neighbours are the cells and fill of the routed database. The router's pin access step had found access points for every pin (``#stdCellPinNoAp = 0`` over 3,404 pins of 564 unique instances), and the error came in the first pass of detailed routing, once the violations of the changed nets had grown to 164 and the workers around them were ripping up nets that no edit touched. So in this run the stop did not come from where a new cell was placed, and padding new cells would not have avoided it. The cause inside the router was not found. The retry stays as it is.
