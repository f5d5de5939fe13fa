Run 029: ``make signoff`` whole at 50f5832, every check passes but the pending row
===================================================================================

Run 029 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder on a fresh clone of commit 50f5832, at eight threads, 10:57 to 13:31 UTC (2 h 34 min), not moved. It shared the machine with run 030 for all of that time.

Commit 50f5832 differs from run 027's de49387 only in the ECO stage (commit 749e841, a second driver for the farther half of a many-load net whose driver is the largest buffer) and in documents. The databases up to the detailed route equal run 027's (the same files and figures), and the ECO stage made run 028's 75 edits: the four scan-enable nets of 76 to 91 loads behind ``BUFx24`` were shared.

Sign-off
--------

::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row jtx_link:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed
   PASS  clocks, ir, drc, lvs, routing, gatesim, crossings, ... (27 checks)
   figures: ... cell_area_um2=9323.9 wire_length_um=6.8252e+05 power_mw=160.7 setup_slack_ns=0.006137 hold_slack_ns=0.006085
   SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: electrical

Every electrical item passed (slew, capacitance and fanout in both modes at SS, TT and FF). The one failure is the pending row for the scan-enable slew, which signoff asks to remove once nothing fails under it. Commit ddba610 (release 1.0) removes the row and nothing else; run 032 is its whole run.

``signoff run signoff/jtx_link.toml --release`` on this build folder with the clone checked out at ddba610, as a trial of what the release adds (13:33 to 13:48 UTC, output of its own): ``SIGNOFF PASS jtx_link: 29 passed``, the record check comparing the figures with ``runs/signoff.csv`` (19 of 19). Lock was not applicable there, since the clone has no locked limits beside it.

Project checks
--------------

``11 passed, 2 failed``: sign-off (above) and the view check, which failed run 027's item alone (``lane_data[13]``, 3.27 ps early at SS against 3 ps). Clocks (SS means 341.6, 339.2, 340.4 and 340.7 ps; skew 64.2, 59.8, 24.5 and 43.4 ps), layout, scan, four-state, the lane edge margin (|d| at most 75.2 and 93.2 ps at SS against 150) and the bad input of every check passed, as in run 027.
