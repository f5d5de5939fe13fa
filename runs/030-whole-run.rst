Run 030: ``make signoff`` whole at c236a3e (output port buffers BUFx8), SIGNOFF FAIL
===================================================================================

Run 030 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder on a fresh clone of commit c236a3e, at eight threads, 10:57 to 13:09 UTC (2 h 12 min), not moved, side by side with run 029.

Commit c236a3e gives the output ports' buffers ``BUFx8`` in place of ``BUFx4``, since the block's models leave out the wire between an output's cell and its pin (run 027 missed the view check by 0.27 ps at ``lane_data[13]``). A new cell on 800 outputs changes global placement, so every later stage differs from run 029.

The view check
--------------

Passed at every corner; the worst clock-to-output differences at SS moved from -3.27 to -1.96 ps on the lanes and from -2.79 to -2.05 ps on ``obs_out``::

   PASS SS observation bus clock-to-output dclk: 512 ports, 1024 arcs, worst difference -2.0526 ps at obs_out[272] rise (output nets 0.40 to 1.64 fF without the load, ...)
   PASS SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -1.9645 ps at lane_data[209] rise (output nets 0.36 to 1.35 fF without the load, ...)

Sign-off
--------

::

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.00011 ns (at least 0), lane_edge_choice.frame_reg/QN to lane_edge_choice.frame_crossing.stage1_reg/D
   OPEN  electrical   slew/func and slew/shift at SS, TT and FF: 31 to 47 pins over; worst g_lane[2].fifo.u2034/A 0.3421 ns at SS, 0.3711 ns at FF (at most 0.32)
   figures: ... cell_area_um2=9393.7 power_mw=160.96 setup_slack_ns=-0.00011 hold_slack_ns=0.000282
   SIGNOFF FAIL jtx_link (not signed off): 26 passed; failed: slack; open: electrical

Project checks: ``11 passed, 2 failed`` (sign-off and clocks). The lane edge margin check passed (|d| at most 89.6 and 106.3 ps at SS against 150).

Causes
------

- **Setup, -0.11 ps.** The frame reference path is bound to 150 ps of data delay. Global placement left ``lane_edge_choice.frame_reg`` at x = 97 um and its synchronizer's first stage at x = 227 um (run 027: 128 and 222 um); the routed wire read 28.6 fF against 18.4 fF in run 027 (+19.4 ps there). The ECO stage saw the path at -0.1 ps and mends setup only by flavour swaps, and every cell on it was SLVT already.
- **Slew.** A net of 92 read-select pins of lane 2's FIFO behind a ``CKINVDCx16``. The ECO stage saw 326 ps at SS against its 288 ps target and resized the inverter to ``CKINVDCx20``; after the net was routed again its far pins read 342 ps. Commit d2a8697 shares such nets instead (run 031).
- **dclk skew 82.5 ps at SS** against the 80 ps target (project clock check; signoff's clocks check passed). The clock stage gave ``lane_edge_choice.frame_reg`` a tap on dclk's root net (280.0 ps on the placement estimate, d 12.0 ps against 39.7 ps one level lower), and it read 274.6 ps at SS against the domain's latest 357.1 ps. Commit 7d9d9b8 keeps such taps inside the skew target (run 033).
