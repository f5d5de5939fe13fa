Run 012: extracted timing read back, clock gates timed in shift mode, trees to measured offsets
================================================================================================

Run 011 left five sign-off misses on its final database: setup (-5.0 ps, one endpoint), shift-mode output hold at FF (-8.5 ps, 31 ports), signal slew (81 pins over 0.32 ns at SS), clock slew at TT (65.9 ps on 7 pins) and the VSS drop (3.046%), with the clock insertion windows missed by ``lclk``, ``dclk`` and ``aclk``. This run changes the flow for each cause found on run 011's databases, and runs the whole flow again from synthesis at commit 5b9f95f, at eight threads. The ECO stage ran at commit e393855 (its script is read by that stage only). This record is written as the run goes, and ends where the run had reached at its last commit.

Causes found on run 011's databases
-----------------------------------

**The flow's routed timing was the placement estimate.** The ECO stage and the timing report called ``extract_parasitics`` in a session where ``read_scenes`` had already made a placement estimate, and the timer kept that estimate. Three readings of run 011's final database in scratch sessions at four threads, functional mode, against sign-off's own session on its SPEF:

.. code-block:: text

   reading                                              worst setup  worst hold  read_pointer_seen[0] setup  obs_east.q[189] clock arrival
   sign-off's session (its SS SPEF)                       -5.0 ps        -           -5.0 ps                    305.8 ps
   extract_parasitics in the session, no cut resistance   +15.28 ps     +6.44 ps    +51.50 ps                    344.55 ps
   extract_parasitics in the session, cut resistance      +15.28 ps     +6.44 ps    +51.50 ps                    344.55 ps
   cut resistance, SPEF written and read back             -4.99 ps      -0.26 ps    -4.99 ps                     305.82 ps

The first two in-session readings are the same to the last digit, so neither used the extraction. Written and read back, with the cuts' resistance from the platform's RC settings (the technology LEF gives the cuts none), the flow reads what sign-off reads. Every extraction of a routed database now goes through ``extract_routed`` in ``flow/layout_setup.tcl``; the views and the clock check set the cut resistance too. The flow's "extracted" figures of runs 010 and 011 in the table were therefore placement-estimate figures, while the clock check's figures (read back from SPEF) were extraction all along: they equal sign-off's port-skew means.

**Shift mode left the gated registers untimed before the ECO stage.** The kit's clock gates make the fall arc to GCLK conditional on ENA or SE; with SE held through ``scan_en``, OpenSTA passes no clock through the gate. Sign-off reads the arc without the condition. The flow now reads run-time copies of the sequential libraries without it (``seq_lib`` in ``flow/config.tcl``), in every stage, and the ECO stage no longer holds the scan flops' SE pins instead of the port (whose ``get_pins`` had not found the escaped names).

**The clock stage's estimate reads the trees long.** Run 011's padding report against the clock check at SS: ``lclk`` 358.3 against 322.2 ps, ``dclk`` 340.5 against 294.2, ``aclk`` 337.7 against 316.7, ``wclk`` 337.9 against 330.9. Each domain is now built to 340 ps plus its offset.

**Clock slew at TT.** The seven pins over 60 ps are on one leaf net of 30 registers over 30.6 x 16.7 um (``clknet_leaf_6_pingpong.g_half[0].g_row[2].row_clk``, BUFx12f); 289 of the tree's leaf nets had 30 sinks. Leaves are now at most 24 sinks within 45 um.

**Signal slew.** The worst pins (``_796_/A`` 0.456 ns, ``_801_/A`` 0.448 ns) are the far ends of two-pin nets of 189 um and 187 um between repair buffers. The global-route stage's ``repair_design`` now keeps 20% slew margin, and the ECO stage splits a two-pin net that is still over with a buffer halfway.

**VSS drop.** The drop map of sign-off's run rises from 3 to 4 mV at the west and east edges to 19 to 21 mV at the SRAMs in the middle of both rows. The flow's own power-grid analysis of run 011's final database in a scratch session (TT, a flat input activity of 0.1, so a rougher power than sign-off's) read 9.89% with the grid as built, 7.75% with M7 straps at 10.8 um in place of 21.6 um, 9.84% with 0.216 um M5 straps at 2.7 um over the SRAMs, and 7.74% with both. The M7 straps are now at 10.8 um.

ECO stage on run 011's routed database
--------------------------------------

The ECO stage with extraction read back, a 10 ps hold target, 5 ps setup target, the SLVT swap and the long-net split (``flow/eco.tcl`` between commits 5b9f95f and 6c61ccb, without the second delay cell) was run on a copy of run 011's routed database while this run was placing and routing, at eight threads beside it:

.. code-block:: text

   eco func: before, 6 setup endpoints under 5.0 ps, 561 hold endpoints under 10.0 ps
   worst slack max -60.00
   worst slack min -5.40
   eco func: 850 port buffers added
   eco func: 6 hold buffers taken out, 0 cells swapped to SLVT for setup, 0 endpoints still failing setup
   eco func: 43 drivers resized for slew, 17 pins still over
   eco func: 8 long nets split by a buffer halfway
   eco func: 49 tie cells added
   eco shift: before, 0 setup endpoints under 5.0 ps, 2041 hold endpoints under 10.0 ps
   eco shift: 0 hold buffers taken out, 2041 delay cells added, 30 endpoints still under 10.0 ps hold or failing setup
   eco shift: 3094 nets touched, 57567 nets routed again
   eco shift: after the route, 0 setup and 4 hold endpoints failing in shift mode

The full route finished with no violation and no antenna fault (passes of 25, 30 and 19 minutes, then short ones). The timing report of that database (``make timing-report``'s script, extraction read back):

.. code-block:: text

   func  SS setup worst      7.4 ps  failing endpoints     0  total        0.0 ps
   func  SS hold worst     23.0 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst    106.7 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     14.7 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    162.4 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst     -1.8 ps  failing endpoints     3  total       -3.0 ps
   shift SS hold worst      6.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     10.6 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst     -1.8 ps  failing endpoints     4  total       -4.8 ps

The setup miss is gone. The new routes moved three SRAM address and data inputs of ``pingpong.g_set[1].g_column[0]`` and ``[1]`` (-1.8, -0.7, -0.5 ps at FF) and the output port ``obs_out[106]`` in shift mode (-1.8 ps) below zero, so the ECO stage's hold target is now 15 ps (commit e393855), and an endpoint that one delay cell leaves under the target gets a second (commit 6c61ccb). On run 011's final database the SLVT swap took the -5.0 ps endpoint to the target with one cell (a scratch session of the same code, with the port buffers and tie cells left out because that database had them already). Sign-off was not run on this database.

Clock trees
-----------

The clock stage's reading on its global-route offsets (``reports/clock_padding.txt``), with each domain built to 340 ps plus its offset (376.1, 386.3, 361.0 and 347.0 ps)::

   lclk  before  369.9 ps,  0 pads, after  369.9 ps ( 346.5 to  408.4)
   dclk  before  244.7 ps,  8 pads, after  383.9 ps ( 373.1 to  409.2)
   aclk  before  248.3 ps,  6 pads, after  353.0 ps ( 346.0 to  370.0)
   wclk  before  129.8 ps, 12 pads, after  338.8 ps ( 333.3 to  345.0)

``scripts/check_clocks.tcl`` at SS on the routed database before the ECO stage (``12_route.odb``)::

   SS lclk  registers  9078, insertion mean  330.6 ps,  299.7 to  367.8, skew  68.1 ps, SRAMs  347.1 to  364.1 ps
   SS dclk  registers  1583, insertion mean  342.0 ps,  330.9 to  365.4, skew  34.5 ps
   SS aclk  registers   741, insertion mean  342.1 ps,  334.9 to  359.5, skew  24.6 ps
   SS wclk  registers   274, insertion mean  331.9 ps,  326.8 to  337.5, skew  10.7 ps
   SS lclk, dclk and aclk mean insertions lie within 11.5 ps
   PASS clock targets at SS

All four domains are inside the window for the first time, ``lclk`` and ``wclk`` by less than 2 ps. The offsets of run 011 held to within 3 ps for ``lclk`` (369.9 - 36.1 = 333.8 against 330.6), 4 ps for ``dclk``, 10 ps for ``aclk`` and 1 ps for ``wclk``.

Repair and global route
-----------------------

.. code-block:: text

   repair, functional:  worst slack max -5.43 min -74.59   Inserted 2068 hold buffers.   worst slack max 10.74 min 4.92
   repair, shift:       worst slack min -86.60             Inserted 963 hold buffers.    worst slack min 5.01
   global route, functional: worst slack max -42.34 min -8.11   Inserted 43 buffers in 34 nets (slew), Removed 23 buffers,
                             Inserted 22 hold buffers.   worst slack max 10.00 min 5.06
   global route, shift:      worst slack min -32.62   Inserted 501 hold buffers.   worst slack min 4.40

Shift mode now takes 963 hold buffers at repair where run 011 took 11: the registers behind the clock gates are timed there. The global route had no overflow (M2 38.3%, M3 36.2%, M4 33.1%, M5 14.7%, M6 31.4%, M7 3.1%; 782,198 um).

Detailed route
--------------

Clean in 1 h 30 min 24 s at eight threads (with the ECO trial above running beside it)::

   [INFO DRT-0199]   Number of violations = 19476.
   [INFO DRT-0199]   Number of violations = 3245.
   [INFO DRT-0199]   Number of violations = 2105.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

ECO stage
---------

.. code-block:: text

   eco func: before, 763 setup endpoints under 5.0 ps, 3187 hold endpoints under 15.0 ps
   worst slack max -83.68
   worst slack min -3.07
   eco func: 854 port buffers added
   eco func: 129 hold buffers taken out, 3 cells swapped to SLVT for setup, 0 endpoints still failing setup
   eco func: delay cell pass 0, 3187 endpoints, 1 still under the target with setup to spare
   eco func: delay cell pass 1, 1 endpoints, 0 still under the target with setup to spare
   eco func: 31 drivers resized for slew, 5 pins still over
   eco func: 3 long nets split by a buffer halfway
   eco func: 49 tie cells added
   eco shift: before, 0 setup endpoints under 5.0 ps, 682 hold endpoints under 15.0 ps
   eco shift: delay cell pass 0, 682 endpoints, 1 still under the target with setup to spare
   eco shift: delay cell pass 1, 1 endpoints, 0 still under the target with setup to spare
   eco shift: 0 hold buffers taken out, 683 delay cells added, 0 endpoints still under 15.0 ps hold or failing setup
   eco shift: 857 nets touched, 60532 nets routed again
   eco shift: after the route, 0 setup and 1 hold endpoints failing in shift mode

The full route after the edits had no overflow (807,540 um) and ended with no violation and no antenna fault (passes of 20,078, 3,269, 2,271 violations, then short ones).

Final database
--------------

The flow's timing report (``make timing-report``, extraction read back):

.. code-block:: text

   func  SS setup worst    -19.1 ps  failing endpoints    20  total     -103.7 ps
   func  SS hold worst     29.4 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     82.3 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     10.5 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    126.5 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst     -0.3 ps  failing endpoints     1  total       -0.3 ps
   func  slew: 15 pins over the limit (reports/final_slew_func.txt)
   shift SS hold worst     24.9 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     10.5 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst     -0.3 ps  failing endpoints     1  total       -0.3 ps

Sign-off read the same setup figure and endpoints (-19.1 ps, 20 endpoints, -103.7 ps in all), and hold at FF of -0.75 ps on two endpoints where the flow read -0.3 ps on one; the excerpts are in ``012-worst-paths.txt``. The ECO stage had met its targets on the routes before its full route; the new routes, which also take the clock nets out and route them again, moved 20 setup endpoints by more than 5 ps and one hold endpoint by more than 15 ps. Nineteen of the twenty are ``samples.hold_data`` to ``samples.entry`` (``dclk`` to ``lclk``), where the launch clock arrives at 362.7 ps and the capture clock at 284.3 ps.

Project checks on the final database:

.. code-block:: text

   SS lclk  registers  9078, insertion mean  331.6 ps,  301.0 to  371.6, skew  70.6 ps, SRAMs  348.8 to  369.8 ps
   SS dclk  registers  1583, insertion mean  341.3 ps,  330.8 to  362.2, skew  31.4 ps
   SS aclk  registers   741, insertion mean  338.1 ps,  330.7 to  355.2, skew  24.5 ps
   SS wclk  registers   274, insertion mean  331.7 ps,  328.2 to  339.0, skew  10.8 ps
   SS lclk, dclk and aclk mean insertions lie within 9.6 ps
   PASS clock targets at SS
   TT lclk, dclk and aclk mean insertions lie within 5.0 ps     PASS clock targets at TT
   FF lclk, dclk and aclk mean insertions lie within 6.9 ps     PASS clock targets at FF
   hold-fix cells 7273, 582.2 of 9642.5 um2, 6.04% of standard-cell area
   SLVT cells 11003 of 59355, 18.5%
   die 257.040 x 128.520 um, 2.000 times as wide as tall
   utilization 49.1% (cells, taps and macros over the core)
   PASS layout targets
   1265 shifts at sclk, 16 chains, 0 failed     SCAN PASS
   XPROP PASS

Each check's bad input failed as it must. The clock check's bad input first stopped in its generator, which reads the libraries through ``corner_libs`` and had no ``BUILD_DIR``; with the flow's environment passed (commit 1e42e3d) it failed on the padded ``aclk`` (518.4 ps), the delayed ``wclk`` leaf (skew 160.8 ps) and the spread (186.7 ps) as it must.

The flow's own rough power-grid analysis (the scratch session above: TT, input activity 0.1) on run 012's final database, with the two misplaced hold buffers left out so that the grid is in one piece, read a VSS drop of 7.81%, against 9.89% on run 011's final database: 21% less. This is not sign-off's figure, which could not be computed (below).

Whole sign-off run
------------------

``signoff run signoff/jtx_link.toml --record`` on the final database (1,730 s), beside the project's checks and the timing report, which are the other steps of ``make signoff``, run side by side to land in time::

   SIGNOFF FAIL jtx_link (not signed off): 22 passed; failed: grid, routing, lvs, clocks; open: ir, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   fail connected/VDD: 4 pins and shapes are cut off: hold13362/VDD, hold13340/VDD, M1 (22.734um, 65.331um) - (23.112um, 65.349um), ...
   fail shorts: 1 shorts: VDD to VSS on M1 at 22.923 65.070 um
   fail shorts: 2 shorts: VDD to VSS, VDD to VSS          (lvs)
   fail opens: 2 of 60534 nets open: VDD (hold13340/VDD on M1 at 23.517 66.960 um does not reach port VDD), VSS (...)
   error drop/VDD: VDD is not in one piece; see the check grid
   fail slew/func/SS: 15 pins over; worst _791_/A 0.4621 ns (at most 0.32), _326_/A 0.4013 ns (at most 0.32)
   fail setup/func/SS: -0.01914 ns (at least 0), samples.hold_data[162]_reg/QN to samples.entry[418]_reg/D; 20 of 24100 endpoints miss, by 0.1037 ns in all
   fail hold/func/FF: -0.00075 ns (at least 0), encoder.tail[9]_reg/QN to encoder.row_data[149]_reg/D; 2 of 24094 endpoints miss
   fail hold/shift/FF: -0.00075 ns (at least 0), encoder.tail[9]_reg/QN to encoder.row_data[149]_reg/D; 2 of 24096 endpoints miss
   fail pending/*: nothing fails under the pending row jtx_link:clocks: remove the row
   pass slew/func/TT: 51.42 ps (at most 60), encoder.tail[35]_reg/CLK; 0 of 11676 pins over      (clocks)
   pass output_hold/shift/FF: 0.007904 ns, obs_east.q[140]_reg/QN to obs_out[140]

The grid, routing and LVS faults have one cause: ``hold13362`` and ``hold13340`` stand R0 in MX rows. The functional ECO session took 129 hold buffers out for setup and put back those whose removal broke hold, with their location but not their orientation; these two landed in flipped rows, and the stage holds every cell it did not add while legalizing. The stage now restores the orientation (commit 1e42e3d). Against run 011: setup went from -5.0 ps on 1 endpoint to -19.1 ps on 20, shift-mode output hold from -8.5 ps to +7.9 ps, signal slew from 81 pins to 15, clock slew at TT from 65.9 ps to 51.4 ps, and the trees into the window at every corner.

After commit 1e42e3d, ``make views`` started the ECO stage again on this run's routed database, since the stage's script had changed; that second ECO run was still routing at landing, and its result is not part of this record. The hand-off views were therefore not written from this run's final database.

Flavour touch-up, tried on a copy of the final database
-------------------------------------------------------

A new stage, ``flow/touchup.tcl`` (functional mode, the three corners, extraction read back), fixes the misses that the ECO stage's full route leaves without new routes: the kit's L, R and SL flavours share footprint and pin shapes, so a logic cell on a failing setup path takes SL and one on a failing hold path takes R, each swap kept only where the endpoints behind it keep the other check's 2 ps target. On a copy of this run's final database, at commit 012ce12 plus the stage:

.. code-block:: text

   touch-up: before, 20 setup endpoints under 2.0 ps, 2 hold endpoints under 2.0 ps
   worst slack max -19.14
   worst slack min -0.34
   touch-up: 18 cells to SL for setup, 1 cells to R for hold; 0 setup and 1 hold endpoints still failing
   touch-up: hold still failing at encoder.row_data[149]_reg/D: -0.3 ps
   worst slack max 3.05
   worst slack min -0.34

The flow's timing report of the touched copy: functional setup at SS +3.0 ps with no endpoint failing, hold at FF -0.3 ps on one endpoint, every other figure as before the touch-up.

The remaining hold path is a register, an ``INVx1_ASAP7_75t_R`` and the next register, with nothing left to slow down. A trial that let the launching register change flavour too stopped with a corrupted Tcl variable name (``hold_tarrget``) after its first swaps, so registers keep their flavour. The stage now runs after the ECO stage, which writes ``13_eco.odb``; it has not run in the flow, and sign-off has not judged its result.

Next run
--------

- Run the ECO stage with the orientation fix (commit 1e42e3d) and judge the grid, LVS and the IR drop.
- Run the flavour touch-up in the flow after the ECO stage, and keep the clock nets' routes through the ECO stage's full route so that the new routes move less. The last hold path needs a delay cell, which needs new routes.
- The 19 setup misses from ``samples.hold_data`` to ``samples.entry`` are a 2:3 crossing whose capture registers sit early on the ``lclk`` tree (284.3 ps against the domain's mean of 331.6 ps) and whose launch registers sit late on ``dclk`` (362.7 ps), with a hold buffer of 165 ps between them.
- Signal slew: the ECO stage judged its slew fixes on the routes before its full route, where it left 5 pins over; the 15 pins over on the final database have not been traced further.

Run 012b: the ECO stage again with the orientation fix, then the touch-up
-------------------------------------------------------------------------

Once the ECO stage's script had changed (commit 1e42e3d), ``make views`` ran the ECO stage again on run 012's routed database; it wrote ``final.odb``, which the ECO stage of commit 627293b names ``13_eco.odb``. That database then went through ``flow/touchup.tcl`` of commit 627293b and ``flow/gds.py``, each started by hand in that order, because ``make`` would have run the ECO stage a third time for the renamed output. The two hold buffers stand as their rows now (``hold13362`` and ``hold13340``: orient MX, row MX), the new routes ended with no violation, and the touch-up read as on the copy::

   eco shift: after the route, 0 setup and 1 hold endpoints failing in shift mode
   touch-up: before, 20 setup endpoints under 2.0 ps, 2 hold endpoints under 2.0 ps
   touch-up: 18 cells to SL for setup, 1 cells to R for hold; 0 setup and 1 hold endpoints still failing
   touch-up: hold still failing at encoder.row_data[149]_reg/D: -0.3 ps

``signoff run`` whole on the result (1,120 s, with ``--record``, so ``runs/signoff.csv`` holds run 012b's figures)::

   SIGNOFF FAIL jtx_link (not signed off): 22 passed; failed: grid, ir, drc; open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   grid: the two hold buffers are joined; fails only on the pending row jtx_link:grid, now removed
   ir:   VDD 2.23% (15.6 mV), VSS 2.21% (15.4 mV) against 3%; fails only on the pending row jtx_link:ir, now removed
   slack setup/func/SS: +0.003045 ns, samples.hold_data[171]_reg/QN to samples.entry[171]_reg/D
   slack hold/func/FF and hold/shift/FF: -0.00075 ns, encoder.tail[9]_reg/QN to encoder.row_data[149]_reg/D; 1 endpoint
   electrical: 15 pins over the slew limit at SS, as in run 012
   routing: Min_Area 22,155 on M2, 1,623 on M3, 1,496 on M4, 999 on M5, 52 on M6; Corner_Spacing 587 on M2, 4,465 on M3, 1,563 on M4, 171 on M5, 4 on M6; a few end-of-line and spacing faults on M3 and M4
   drc:  8 wires, vias or pins of the database missing from the GDS (M2); M2.S.6 201, M3.S.6 1,453, V1.M2.EN.2 16,546, V1.S.3 11
   lvs:  the same 8 wires missing from the GDS; no short and no open

The VSS drop fell from 3.046% (run 011) to 2.21% with twice the M7 straps, and both rails pass. Setup passes after the touch-up. The routing, DRC and LVS faults are new in run 012b and are what the router's patches fix: the touch-up wrote the final database after extraction, and extraction drops the patches from the database in memory, which the ECO stage avoids by writing its database first. The touch-up now writes only its list of swaps, and a second session applies the list to the routed database as the ECO stage wrote it (the commit after run 012b; on a copy of run 012's final database the first session wrote 19 swaps and the second applied them, and neither the result nor the stage in the flow has been judged by sign-off). The project's checks on run 012b's database: hold-fix 6.04%, SLVT 18.6%, utilization 49.1%, PASS layout targets; clock insertion as in run 012, PASS at SS.

Run 012c: the touch-up in two sessions
--------------------------------------

The touch-up of the commit after run 012b (judging session, then a session that applies the list of swaps) was started by hand on run 012b's ``13_eco.odb``, followed by ``flow/gds.py``; it wrote and applied the same 19 swaps. ``signoff run --only routing,drc,lvs,slack`` on the result (its own output folder)::

   FAIL  lvs          7 of 8 items passed, 289 s       fail pending/*: nothing fails under the pending row jtx_link:lvs: remove the row
   OPEN  slack        43 of 45 items passed, 419 s     fail hold/func/FF and hold/shift/FF: -0.00075 ns, encoder.tail[9]_reg/QN to encoder.row_data[149]_reg/D; 1 endpoint
   FAIL  drc          3 of 4 items passed, 667 s       fail pending/*: nothing fails under the pending row jtx_link:drc: remove the row
   FAIL  routing      5 of 6 items passed, 690 s       fail pending/*: nothing fails under the pending row jtx_link:routing: remove the row

Routing, DRC and LVS pass again, so the lvs, routing and drc pending rows are removed, and setup passes. The other checks were not run on this database; they judged run 012b's, which has the same cells, routes and flavours and lacked only the router's patches. Open: hold -0.75 ps at FF on one endpoint, signal slew on 15 pins, and a whole ``signoff run`` from ``make`` with the touch-up in the flow.
