Run 015: the cleaning stage and ``make signoff``
================================================

Run 015 is ``SIGNOFF_RECORD=1 make signoff`` at commit 8cc4ec2, at eight threads. In that commit the patch stage writes its database after its first route, and a cleaning stage of its own (``flow/clean.tcl``, ``make clean-route``) reads it in a new session, takes the wires off the signal nets that the patch route's report names, keeps their guides, routes once and writes the database that the touch-up reads. The ECO stage's inputs had not changed, so ``make`` kept run 013's databases up to the ECO stage and started at the patch stage. Run 015c and run 016 ran beside it (``016-synthesis-order.rst``).

Patch stage
-----------

The patch stage repeated run 014 edit for edit and iteration for iteration: 56 edits, the DRT-1231 stop on ``pingpong.u12139`` in the first attempt, and 26 violations at the end of the second::

   patch: 56 edits, 56 cells placed, 98 nets routed again
   [INFO DRT-0199]   Number of violations = 1154.
   [INFO DRT-0199]   Number of violations = 31.
   patch: attempt 1 stopped at pingpong.g_half\[1\].g_row\[0\].held\[192\]_reg/D; net pingpong.u12139 is routed again
   [INFO DRT-0199]   Number of violations = 1180.
   ...
   [INFO DRT-0199]   Number of violations = 26.

Without the two cleaning passes the stage took 1 h 41 min, against 3 h 6 min in run 014.

Cleaning stage
--------------

::

   clean: 17 signal nets named in the patch route's report lose their wires
   [INFO DRT-0199]   Number of violations = 349.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 53 minutes, beside run 016's detailed route, and its router report (``reports/clean_drc.rpt``) is empty. The sequence is run 014s's, though that session started from the database after the two cleaning passes and this one from the database after the first route; the two cleaned databases are not the same file. Three of the 20 nets in the patch route's report are the two supply nets and a clock net (``clknet_leaf_2_pingpong.g_half[1].g_row[0].row_clk``); they kept their wires, and the route cleared the violations that named them as well.

The touch-up then swapped the same 18 cells to SLVT for setup as in run 014, and left no setup or hold endpoint under its 2 ps target.

Sign-off
--------

``signoff run`` whole, with ``--record``, at commit 8cc4ec2::

   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS jtx_link: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures in ``runs/signoff.csv`` are run 014's to the digits written: setup +4.003 ps, hold +2.505 ps, 9,647.3 um2 of cells, 6.9582e+05 um of wire, 160.25 mW, 47,141 synthesized cells. The DRC deck again ran on 68 of the die's 338 windows.

``make signoff`` then ran the project's checks: ``9 passed, 0 failed`` (clock insertion and skew and their bad input, layout targets and their bad input, scan shift on all 16 chains of the final netlist and its bad input, the four-state simulation and its bad input). The clock, layout and scan figures are run 014's: ``lclk``, ``dclk``, ``aclk``, ``wclk`` at 331.9, 341.1, 338.0 and 331.6 ps mean insertion at SS, skew 69.8, 31.2, 24.5 and 10.8 ps; hold-fix cells 6.05% (7,288 cells, 583.2 of 9,647.3 um2); SLVT 18.6% (11,021 of 59,408); 2.000:1 and 49.1%.

The flow's timing report on the final database (``make timing-report``; worst paths in ``015-worst-paths.txt``, the same paths as run 014's)::

   func  SS setup worst      4.0 ps  failing endpoints     0  total        0.0 ps
   func  SS hold worst      8.5 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     82.2 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     12.5 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    126.4 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   func  slew: 0 pins over the limit (reports/final_slew_func.txt)
   shift SS hold worst     25.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     19.0 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   shift slew: 0 pins over the limit (reports/final_slew_shift.txt)

``make views`` wrote the hand-off views from run 015's final database, one session a corner, and ``runs/layout.png`` is that database.

What this run does not show
---------------------------

- The stages up to the ECO stage were run 013's. A build of the same commit from an empty folder does not make the same netlist (run 015c), so run 015's databases cannot be rebuilt from the committed files; see ``016-synthesis-order.rst``.
- ``make signoff`` did not run whole from an empty build folder. At eight threads the stages take about 8 hours end to end (run 016 to the ECO stage, run 015 from the patch stage on), longer than a working session on this machine.
- Flat timing of two copies at a top level: there is no top in this repository.
- The DRC deck on the 270 windows that it did not draw.
