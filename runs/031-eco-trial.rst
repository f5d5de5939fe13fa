Run 031: the ECO stage of d2a8697 on run 030's routed database
==============================================================

Run 031 restarts the ECO stage on run 030's routed database (``12_route.odb``, commit c236a3e), with ``flow/eco.tcl`` as commit d2a8697 has it: a slew miss on a net of eight or more loads behind a buffer or an inverter gives the farther half of the loads a second cell of the driver's kind, an inverter fed from the driver's input, before any resize. The five ECO sessions, the GDS and the views ran by hand at eight threads in a clone, 13:06 to 13:45 UTC, then ``signoff run signoff/jtx_link.toml --only electrical,slack,clocks,routing,frozen`` with an output of its own. It is a trial of one stage, not a whole run; the project's checks were not run on it.

ECO stage
---------

::

   eco func: g_lane\[2\].fifo.u1706 (CKINVDCx16_ASAP7_75t_SL) keeps 46 of its 92 loads, eco_func_slew_13 takes the rest
   eco func: place8913 (BUFx10_ASAP7_75t_L) keeps 29 of its 57 loads, eco_func_slew_16 takes the rest
   eco func: place8934 (BUFx10_ASAP7_75t_L) keeps 30 of its 60 loads, eco_func_slew_17 takes the rest
   eco func: wire10527 (BUFx24_ASAP7_75t_R) keeps 36 of its 72 loads, eco_func_slew_18 takes the rest
   eco func: 3 nets split, 4 nets shared with a second driver and 1 drivers resized for slew
   eco func: setup still failing at lane_edge_choice.frame_crossing.stage1_reg/D: -0.1 ps
   eco apply: 68 edits, 65 cells placed, 129 nets routed again

Run 030's stage had resized the two ``BUFx10`` to ``BUFx12`` and the inverter to ``CKINVDCx20``; here all three nets were shared. The apply route stopped once with ``DRT-1231`` and routed again (403, 49, 5, 0 violations); the cleaning session had nothing to clear. The stage took 31 minutes.

Results
-------

::

   PASS  electrical   every slew, capacitance and fanout item (worst slew 0.2877 ns at SS, 0.2991 ns at FF, against 0.32);
                      fail pending/slew/*: nothing fails under the pending row
   FAIL  slack        44 of 45 items passed: setup/func/SS -0.000122 ns, lane_edge_choice.frame_reg/QN to
                      lane_edge_choice.frame_crossing.stage1_reg/D; hold +0.7 ps at worst (shift, SS, a port path)
   PASS  clocks       19 of 19 items passed
   PASS  routing      5 of 5 items passed
   PASS  frozen       7 of 7 items passed

The slew miss of run 030 is mended. The frame reference path keeps run 030's miss, since the stage mends setup only by flavour swaps and the path is SLVT already.

A second trial, not kept
------------------------

A setup step that gives the logic cells of a path still under zero the next size, one at a time, where the endpoint gains and hold holds, was tried in the same clone on the same routed database (judging session only, 13:59 to 14:02 UTC). It resized nothing: ``eco func: 0 cells resized for setup``. The path has two logic cells, a ``BUFx10`` before 28.6 fF of wire and an ``INVx3`` at the synchronizer, and neither next size gained at the endpoint on the extracted routes. The change was dropped and the stage was stopped before its apply session.
