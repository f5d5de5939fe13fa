Run 028: the ECO stage of 749e841 on run 027's routed database
===============================================================

Run 028 restarts the ECO stage on run 027's routed database (``12_route.odb``, commit de49387), with ``flow/eco.tcl`` as commit 749e841 has it: a slew miss on a net of several loads whose driver is already the largest buffer now gives the farther half of the loads, by distance from the driver, a second buffer of the same cell at their centre. The five ECO sessions, the GDS and the views ran by hand at eight threads in a clone, 09:18 to 10:22 UTC, then ``signoff run signoff/jtx_link.toml --only electrical,slack,clocks,routing`` and ``--only frozen`` with outputs of their own, the view check (``scripts/check_views.py``) and the lane edge margin check at SS, TT and FF. It is a trial of one stage, not a whole run.

A first attempt of the same change shared each net again and again, down to four levels, because the new net was judged again before it had a route; the stage now leaves the new net unjudged, like every net that an edit changes. That attempt was stopped in its apply session.

ECO stage
---------

::

   eco func: wire10408 (BUFx24_ASAP7_75t_R) keeps 46 of its 91 loads, eco_func_slew_28 takes the rest
   eco func: wire10470 (BUFx24_ASAP7_75t_R) keeps 39 of its 77 loads, eco_func_slew_29 takes the rest
   eco func: wire10452 (BUFx24_ASAP7_75t_R) keeps 43 of its 86 loads, eco_func_slew_30 takes the rest
   eco func: load_slew10400 (BUFx24_ASAP7_75t_R) keeps 38 of its 76 loads, eco_func_slew_31 takes the rest
   eco func: 1 nets split, 4 nets shared with a second driver and 1 drivers resized for slew
   eco apply: 75 edits, 69 cells placed, 124 nets routed again
   eco apply: attempt 1 stopped at pingpong.g_half\[0\].g_row\[3\].held\[141\]_reg/SE; net net10426 is routed again
   eco clean: 88 nets named in the apply route's report lose their wires

The apply route stopped once with ``DRT-1231`` on a scan-enable pin and routed again; it then stayed at 84 violations for most of its passes (393, 112, 108, 84, ...), and the cleaning session went 485, 40, 15, 2, 2, 0. The stage took 59 minutes, as in run 027.

Results
-------

::

   PASS  electrical   13 of 13 items passed     (worst slew 0.2975 ns at SS, 0.2934 ns at FF, against 0.32)
   PASS  slack        45 of 45 items passed     (setup +6.1 ps, hold +6.1 ps)
   PASS  routing      5 of 5 items passed
   PASS  clocks       19 of 19 items passed
   PASS  frozen       7 of 7 items passed

The lane edge margin check passed at every corner with run 027's figures (|d| at most 75.2 and 93.2 ps at SS). The view check failed on run 027's item alone (``lane_data[13]``, 3.27 ps early at SS against 3 ps), which this stage does not touch. The other checks of ``signoff run`` were not run on this database.
