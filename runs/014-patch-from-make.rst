Run 014: the corrected patch stage from make
============================================

Run 014 is the flow from ``make`` at commit eafac65, in which the patch stage keeps each output port on its net, names its hold cells for the layout check and ends with a cleaning route. The ECO stage's inputs had not changed, so ``make`` started at the patch stage and read run 013's ECO database. A script outside the repository then ran the touch-up, ``make gds``, a whole ``signoff run`` with ``--record``, ``make views`` beside it and the project's checks, all at eight threads.

Patch stage
-----------

The judging sessions wrote 56 edits, four more than in run 013 (15 delay cells against 11), and the apply session made them::

   patch func: 3 hold endpoints under 3.0 ps
   patch func: 38 nets split and 3 drivers resized for slew
   patch shift: 12 hold endpoints under 3.0 ps
   patch: 56 edits, 56 cells placed, 98 nets routed again
   patch: attempt 1 stopped at pingpong.g_half\[1\].g_row\[0\].held\[192\]_reg/D; net pingpong.u12139 is routed again

The first route stopped on the same DRT-1231 as in run 013 and its second attempt ended at 26 router violations: 6 shorts (two against the supply nets, by 6 nm on M4) and 20 cut spacing faults (19 on V5, one on V4), 13 of them on the split nets ``patch_func_slew_8``, ``_9`` and ``_19``. The cleaning route then took the wires of the 17 signal nets that the router's report names and routed them again, twice::

   patch: violations left, 17 nets routed again (pass 1)
   [INFO DRT-0199]   Number of violations = 375.
   ...
   [INFO DRT-0199]   Number of violations = 26.
   patch: violations left, 17 nets routed again (pass 2)
   [INFO DRT-0199]   Number of violations = 375.
   ...
   [INFO DRT-0199]   Number of violations = 26.

Both passes ended where the first route had, and the second repeated the first iteration for iteration, because the router is deterministic at a fixed thread count and the second pass starts from the same nets and guides. The two passes cost about 80 minutes of the stage's 3 h 6 min. The cleaning route that reached no violation on run 012d's database ran in a fresh session at seven threads, and differs from this one in both respects. A second cleaning pass in the same session can gain nothing and will be taken out.

The touch-up swapped 18 cells to SLVT for setup and left no setup or hold endpoint under its 2 ps target.

Sign-off
--------

The first whole ``signoff run`` passed every group that it judged. The four groups that had failed on run 013's scan-out netlist fault now failed only on their own pending rows::

   FAIL  structure    7 of 8 items passed
           fail pending/*: nothing fails under the pending row jtx_link:structure: remove the row
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row jtx_link:equiv: remove the row
   FAIL  frozen       6 of 7 items passed
           fail pending/*: nothing fails under the pending row jtx_link:frozen: remove the row
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row jtx_link:rtl: remove the row
   SIGNOFF FAIL jtx_link (not signed off): 25 passed; failed: equiv, rtl, structure, frozen;
   not applicable: antenna, rebuilt, levels, faults, record

The rows were removed (commit e78773d), with the scan shift row, and ``signoff run`` ran whole again on the same build folder.

The second run (commit e78773d, ``--record``) passed every group::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS jtx_link: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the project's first SIGNOFF PASS. The stages up to the ECO stage were not run again in run 014: ``make`` found their inputs unchanged and kept run 013's databases, whose ECO stage output has the same MD5 as run 012b's.

Recorded figures (``runs/signoff.csv``): setup +4.00 ps, hold +2.51 ps, 9,647.3 um2 of cells, 160.2 mW, 695,824 um of wire. Routing passed (5 of 5), DRC passed (3 of 3; the deck ran on 68 of the die's 338 windows and set aside 43,864 markers in 18 rules that stock blocks break too), LVS 7 of 7 with the SRAM taken as its LEF pins, IR drop 2 of 2. The router's 26 violations were reported by neither the routing nor the DRC group. Of the two shorts against the supply nets, the one at x = 72.8 um lies where a signal's M4 wire (``net7692``, driven by ``place7692``) passes a VDD via stack from M2 to M5; the other was not looked at. Sign-off's LVS, which traces the GDS's metal and vias, passed. The violations are not taken as clean here.

Project checks
--------------

All pass, and each bad-input test fails as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - Run 014
   * - scan shift, 16 chains
     - 11 chains unknown at ``scan_out``
     - 16 pass, 1,265 shifts at ``sclk``
   * - scan shift, bad input
     - failed (chain 12 already unknown)
     - chain 3 cut and chain 12 short by one flop, both found
   * - hold-fix cells
     - 6.04% (11 patch cells not counted)
     - 6.05%, 7,288 cells, 583.2 of 9,647.3 um2
   * - SLVT share
     - 18.6%
     - 18.6%, 11,021 of 59,408
   * - outline and utilization
     - 2.000:1, 49.1%
     - 2.000:1, 49.1%
   * - clock insertion at SS
     - 331.9, 341.1, 338.0, 331.6 ps
     - the same
   * - four-state simulation
     - pass
     - pass

The flow's timing report on the final database (``reports/final_timing_*.txt``; worst paths in ``014-worst-paths.txt``)::

   func  SS setup worst      4.0 ps  failing endpoints     0  total        0.0 ps
   func  SS hold worst      8.5 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     82.2 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     12.5 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    126.4 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   func  slew: 0 pins over the limit
   shift SS hold worst     25.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     19.0 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   shift slew: 0 pins over the limit

The hand-off views were written from run 014's final database, one session a corner.

Fresh-session cleaning route
----------------------------

In a scratch session on a copy of run 014's patched database, at eight threads, the wires of the same 17 nets were taken out (guides kept) and ``detailed_route`` ran once::

   clean: 17 nets routed again
   [INFO DRT-0199]   Number of violations = 349.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

It took 56 minutes beside the sign-off run (stopped for 18 minutes while that run was busiest). The same nets, guides and thread count thus give 349 violations after the first iteration in a fresh session and 375 in the session that routed them first, and only the fresh session reaches none. The cause inside the router was not looked for. The cleaned database did not go through the touch-up, GDS or sign-off.

Next run: the patch stage writes its database after the first route, and a cleaning stage of its own reads it in a new session, routes the nets in the router's report again once, and writes the database that the touch-up reads. The second pass in the patch stage's session goes.

Not run
-------

- Flat timing of two copies at a top level: there is no top in this repository. The worst hold slack of the block alone is +2.5 ps under sign-off, and the closing notes of the sign-off command report hold inside a block 4 to 6 ps worse in flat timing than alone.
- The DRC deck on the 270 windows that it did not draw.
