Runs
====

Each row is one run that decided something. Figures are from the run's own reports, at SS with the constraints of the commit named. Placement figures use placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 000
     - e70e478
     - detailed placement, four lanes
     - +42.4 (``lclk``)
     - 0
     - +2.3 (ideal clocks)
     - 0
     - not routed
     - 6,300 after scan swap
     - first placement, in the commit message
   * - 001
     - e70e478
     - synthesis at four and six lanes
     -
     -
     -
     -
     -
     -
     - ``001-lane-count.rst``
   * - 002
     - 21d7aad
     - RTL sign-off checks (lock, design, bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - ``002-function-signoff.rst``
   * - 003
     - 2786847
     - RTL sign-off checks after the new tests
     -
     -
     -
     -
     -
     -
     - ``003-mutant-survivors.rst``
   * - 004
     - 1c0e906 and the flow's working edits
     - timing repair after the clock tree, six lanes
     - +6.6 (functional, placement parasitics)
     - 0
     - +4.5 functional, +4.9 shift
     - not routed
     - not routed
     - 9,505 standard cells, 7.2% hold-fix
     - ``004-clock-trees.rst``
   * - 005
     - 23dfb92 and the flow's working edits
     - global route of run 004's database in scratch sessions, settings varied
     -
     -
     -
     - 10,139 after three passes, 0 with the new settings
     - not routed
     -
     - ``005-global-route.rst``
   * - 006
     - 23dfb92
     - detailed placement at six lanes (fresh clone), logic checks on the repaired database
     - -38.7 (``aclk``, before repair)
     - -229.2
     - +27.1 (ideal clocks)
     - extra iterations needed
     - not routed
     - 8,048 after scan swap
     - ``006-six-lane-placement.rst``
   * - 007
     - 0b02a21 and the flow's working edits
     - clock tree with delay buffers trimmed, timing repair in both modes
     - +8.8 (functional, placement parasitics)
     - 0
     - +4.0 functional, +5.1 shift
     - not routed
     - not routed
     - 9,532 standard cells, 7.25% hold-fix
     - ``007-lclk-tree.rst``
   * - 008
     - 266149a
     - detailed route, stopped in its passes
     - -49.7 (functional, global-route parasitics)
     - -554.9
     - -20.1 (shift, FF, global-route parasitics)
     - 0
     - 1,537 router violations after the eleventh pass (iteration 10), still routing at landing
     - 9,643 standard cells, 8.11% hold-fix
     - ``008-first-route.rst``
   * - 009
     - 6f2b84d and the clock stage's working edits
     - clock tree, repair and global route of run 008's placement, clock stage judged on global routes, chains in tree order
     - -56.2 (functional, global-route parasitics)
     - -467.2
     - -38.4 (shift, FF, global-route parasitics)
     - 0
     - not routed
     - 9,170 standard cells, 3.35% hold-fix
     - ``009-clock-trees-on-routes.rst``
   * - 010
     - 4e5586b
     - detailed route complete, ECO trial failed
     - -88.4 (functional, extracted)
     - not read
     - -6.4 (functional, FF, extracted)
     - 0
     - 0 router violations after seven passes
     - 9,494 standard cells, 5.64% hold-fix
     - ``010-routed-floorplan.rst``
   * - 011
     - f745868 to 1ad4aed
     - detailed route complete (clock spacing rule on trunks), ECO stage, GDS, views, whole sign-off run on the final database
     - -5.0 (functional, sign-off, final; -60.0 before the ECO)
     - -5.0 (1 endpoint)
     - -8.5 (shift, FF, output ports, sign-off, final; -53.0 at SS before the ECO)
     - 0
     - 0 router violations, 0 DRC in the windows judged
     - 9,395 standard cells, 3.84% hold-fix
     - ``011-clock-spacing-route.rst``
   * - 012
     - 5b9f95f (ECO stage at e393855)
     - whole flow again: extraction read back, clock gates timed in shift mode, trees to measured offsets, M7 straps doubled; detailed route, ECO stage, GDS, whole sign-off run on the final database
     - -19.1 (functional, sign-off, final; 20 endpoints; -83.7 before the ECO, extracted)
     - -103.7
     - -0.75 (FF, both modes, sign-off, final)
     - 0
     - 0 router violations, 0 DRC; one VDD-to-VSS short from two hold buffers put back unflipped
     - 9,642 standard cells, 6.04% hold-fix
     - ``012-extraction-readback.rst``
   * - 012b
     - 1e42e3d (ECO stage) and 627293b (touch-up), on run 012's routed database, started by hand
     - ECO stage again with the orientation fix, flavour touch-up, GDS, whole sign-off run
     - +3.0 (functional, sign-off, final)
     - 0
     - -0.75 (FF, both modes, 1 endpoint)
     - 0
     - router's patches lost by the touch-up: 22,155 M2 minimum-area faults, DRC faults, 8 wires missing from the GDS; IR drop 2.23% and 2.21%
     - 9,642 standard cells, 6.04% hold-fix
     - ``012-extraction-readback.rst``
   * - 012c
     - db3417f (touch-up in two sessions), on run 012b's ECO database, started by hand
     - touch-up, GDS, sign-off of routing, DRC, LVS and slack only
     - +3.0 (functional, sign-off)
     - 0
     - -0.75 (FF, both modes, 1 endpoint)
     - 0
     - routing, DRC and LVS pass
     - 9,642 standard cells, 6.04% hold-fix
     - ``012-extraction-readback.rst``
   * - 013a
     - 7445c11 (clock nets' wires kept through the ECO stage's full route)
     - ECO stage, stopped in the detailed route
     - 
     - 
     - 
     - 0
     - 171,261 after the first pass, then DRT-0206 on 104 clock nets
     - 
     - ``013-patch-stage.rst``
   * - 012d
     - 81fd0a4 (patch stage), on run 012b's ECO database, started by hand at seven threads
     - patch stage
     - -18.5 (functional, before the touch-up)
     - -91.3
     - +3.2 (FF, both modes)
     - 0
     - 28 router violations (22 cut spacing, 6 shorts); slew 0 pins over
     - 
     - ``013-patch-stage.rst``
   * - 013
     - 81fd0a4, from ``make`` (ECO stage, patch stage, touch-up, GDS, views)
     - whole sign-off run
     - +4.0 (functional, sign-off)
     - 0
     - +2.5 (sign-off, worst corner and mode)
     - 0
     - routing and DRC pass (deck on 68 of 338 windows); 28 router violations left by the patch stage's route; netlist with two drivers on 11 scan-out ports (structure, equivalence, frozen, RTL comparison fail)
     - 9,647 standard cells, 6.04% hold-fix
     - ``013-patch-stage.rst``
   * - 014
     - eafac65, from ``make`` (patch stage, touch-up, GDS, views); sign-off again at e78773d
     - whole sign-off run, SIGNOFF PASS
     - +4.0 (functional, sign-off)
     - 0
     - +2.5 (sign-off, worst corner and mode)
     - 0
     - routing, DRC (deck on 68 of 338 windows) and LVS pass; 26 router violations left by the patch stage's route, of which its two cleaning passes in the same session cleared none
     - 9,647 standard cells, 6.05% hold-fix
     - ``014-patch-from-make.rst``
   * - 014s
     - scratch session on run 014's patched database
     - cleaning route in a fresh session
     - 
     - 
     - 
     - 0
     - 0 router violations after six iterations (56 minutes)
     - 
     - ``014-patch-from-make.rst``
   * - 015
     - 8cc4ec2 (cleaning stage), ``make signoff`` on run 013's databases up to the ECO stage
     - whole sign-off run and project checks, SIGNOFF PASS
     - +4.0 (functional, sign-off)
     - 0
     - +2.5 (sign-off, worst corner and mode)
     - 0
     - 0 router violations after the cleaning stage (26 after the patch route); routing, DRC (deck on 68 of 338 windows) and LVS pass
     - 9,647 standard cells, 6.05% hold-fix
     - ``015-cleaning-stage.rst``
   * - 015c
     - 1fdcb38, fresh clone, ``make eco`` from an empty build folder
     - functional global route, then stopped
     - +9.84 (functional global route)
     - 
     - +5.01 (functional global route)
     - 0
     - not routed; netlist with other net names than run 013's
     - 
     - ``016-synthesis-order.rst``
   * - 016
     - f60a1a1 (sorted synthesis), worktree, ``make gds`` from an empty build folder
     - GDS and views, continued on ``main`` at a35b985; ``signoff run`` cut off when the machine was shut down
     - -18.8 (functional, ECO database, before patch and touch-up)
     - -77.9
     - +1.1 (FF, functional, ECO database)
     - 0
     - 0 after the detailed route, the ECO stage's route and the patch route (no DRT-1231 stop)
     - 45,801 synthesized cells
     - ``016-synthesis-order.rst``
   * - 016r
     - f60a1a1, second fresh clone from an empty build folder
     - repair stage
     - 
     - 
     - 
     - 
     - 
     - every stage's output the same file as run 016's
     - ``016-synthesis-order.rst``
   * - 017
     - a35b985, ``make signoff`` from an empty build folder
     - whole sign-off run and project checks, SIGNOFF PASS
     - +3.1 (functional, sign-off)
     - 0
     - +3.7 (sign-off, worst corner and mode)
     - 0
     - 0 router violations after the patch route; routing, DRC (deck on 68 of 338 windows) and LVS pass
     - 9,424 standard cells, 4.92% hold-fix
     - ``017-clean-checkout.rst``
   * - 018
     - 0da4a5d and the bench's working edits (RTL as frozen)
     - bench
     -
     -
     -
     -
     -
     -
     - ``018-review-s1.rst``
   * - 019
     - 797aadd (flow as run 017), ``make route`` from an empty build folder
     - detailed route; hold on global routes against extraction; new ECO stage tried on its routed database
     - +10.2 (global route)
     - 0
     - -3.8 (extracted, before any ECO), 30 functional and 48 shift endpoints under 0
     - 0
     - 0 after detailed route; 18 after the trial ECO route, 0 after its cleaning session
     - as run 017 through routing
     - ``019-hold-margins.rst``
   * - 020
     - flow of 6356fec but the port buffers' move, RTL as frozen; working copy
     - ECO stage, views and project checks (no ``signoff run``)
     - -2.4 (flow's extracted timing, 4 endpoints)
     - -6.6
     - +1.6 (shift, FF)
     - 0
     - 0 after the ECO route (797, 28, 10, 0 by iteration)
     - 9,343 standard cells, 3.22% hold-fix, 21.2% SLVT
     - ``020-one-eco-stage.rst``
   * - 021
     - 69a74e9, ``make signoff`` from an empty build folder
     - stopped in the clock stage's global route
     -
     -
     -
     -
     -
     - placed wire 802,881 um against 567,415
     - ``020-one-eco-stage.rst``
   * - 022
     - 5f594a1, ECO stage of 2d3f5f5; ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL (crossings, slack, clocks, electrical); project checks but the view check pass
     - -93.1 (lane start crossing bound, 2 endpoints)
     - -157.5
     - -31.6 (shift, SS, same path); functional +2.7
     - 0
     - 0 after the ECO stage's cleaning session (270 after its apply route); routing, DRC (68 of 338 windows) and LVS pass
     - 9,423 um2, 55,320 cells, 3.17% hold-fix
     - ``022-whole-run.rst``
   * - 023
     - 3a1c074, ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL: slack open (2 paths); clocks and electrical pass but for their stale pending rows; project checks 10 of 13 (views, lane edge margin)
     - -5.6 (lane FIFO read path, 1 endpoint)
     - -5.6
     - -2.6 (shift, SS, port path); functional hold met
     - 0
     - 0 after the ECO stage's apply route (303, 2, 2, 0); routing, DRC (68 of 338 windows) and LVS pass
     - 9,431 um2, 55,326 cells, 3.27% hold-fix
     - ``023-whole-run.rst``
   * - 025
     - ECO stage of 3ed6756 and shift constraints of 3035427 on run 023's routed database
     - ECO stage, GDS, views; ``signoff run --only slack,electrical,clocks`` and the view check
     - +3.7
     - 0
     - +3.1 (all modes and corners)
     - 0
     - 0 after the ECO stage's apply route (334, 2, 1, 0)
     - 69 ECO edits
     - ``025-eco-trial.rst``
   * - 024
     - c922602, ECO stage of 3ed6756; ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF PASS (28 passed); project checks 11 of 13 (views, lane edge margin)
     - +4.9
     - 0
     - +3.8 (shift, SS); functional +7.3 at FF
     - 0
     - 0 after the ECO stage's apply route (174, 8, 4, 0); routing, DRC (68 of 338 windows) and LVS pass
     - 9,309 um2, 54,128 cells, 2.01% hold-fix
     - ``024-whole-run.rst``
   * - 026
     - 46557e4, ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL: electrical (slew at 30 to 37 scan-enable pins, 0.354 ns at SS, 0.377 at FF); project checks 11 of 13 (lane edge margin; sign-off)
     - +2.7
     - 0
     - +3.9
     - 0
     - 0 after the ECO stage's apply route (252, 0); routing, DRC (68 of 338 windows) and LVS pass
     - 9,314 um2
     - ``026-whole-run.rst``
   * - 027
     - de49387, ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL: electrical (slew at 7 scan-enable pins at TT, 32 at FF, 0.337 ns); project checks 11 of 13 (views by 0.27 ps at one lane pin; sign-off); lane edge margin passes at every corner
     - +6.1
     - 0
     - +6.1 (functional and shift, FF)
     - 0
     - 0 after the ECO stage's cleaning session (apply route stalled at 63); routing, DRC (68 of 338 windows) and LVS pass
     - 9,322 um2, 54,044 cells, 1.91% hold-fix
     - ``027-whole-run.rst``
   * - 028
     - ECO stage of 749e841 on run 027's routed database
     - ECO stage, GDS, views; ``signoff run --only electrical,slack,clocks,routing`` and ``--only frozen``, the view and lane edge checks
     - +6.1
     - 0
     - +6.1
     - 0
     - 0 after the cleaning session (apply route stalled at 84, one DRT-1231 stop); routing passes
     - 75 ECO edits, 4 scan-enable nets shared
     - ``028-eco-trial.rst``
   * - 029
     - 50f5832, ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL on the pending slew row alone (every electrical item passes); project checks 11 of 13 (views by 0.27 ps; sign-off); ``--release`` on its build at ddba610 passes
     - +6.1
     - 0
     - +6.1 (functional and shift, FF)
     - 0
     - 0 after the ECO stage's cleaning session (apply route stalled at 90, one DRT-1231 stop); routing, DRC and LVS pass
     - 9,324 um2, 54,048 cells, 1.91% hold-fix
     - ``029-whole-run.rst``
   * - 030
     - c236a3e, ``make signoff`` from an empty build folder
     - whole sign-off run, SIGNOFF FAIL: slack (-0.11 ps, frame reference path), electrical (0.342 ns at SS on a 92-load inverter net); project checks 11 of 13 (clocks: dclk skew 82.5 ps; sign-off); the view check passes
     - -0.11
     - -0.11
     - +0.3 (shift, SS)
     - 0
     - 0 after the ECO stage's apply route (419, 18, 5, 0); routing, DRC and LVS pass
     - 9,394 um2, 54,130 cells
     - ``030-whole-run.rst``
   * - 031
     - ECO stage of d2a8697 on run 030's routed database
     - ECO stage, GDS, views; ``signoff run --only electrical,slack,clocks,routing,frozen``
     - -0.12
     - -0.12
     - +0.7 (shift, SS)
     - 0
     - 0 after the apply route (403, 49, 5, 0); routing passes
     - 68 ECO edits, 4 nets shared
     - ``031-eco-trial.rst``
   * - 033
     - 7d9d9b8 on run 030's ``7_dpl.odb``; a placement change on its ``6_stitch.odb``
     - detailed placement and clock stage
     -
     -
     -
     -
     - not routed
     - lane start taps at d 39.7 and -5.0 ps (kept); 130.8 and 86.1 ps with the flop moved (not kept)
     - ``033-clock-stage-trials.rst``
   * - 032
     - ddba610 (release 1.0), ``make signoff`` from an empty build folder, then ``signoff run --release``
     - whole sign-off run, SIGNOFF PASS (28 passed); ``--release`` SIGNOFF PASS (30 passed, lock compared); project checks 12 of 13 (views by 0.27 ps at one lane pin)
     - +6.1
     - 0
     - +6.1 (functional and shift, FF)
     - 0
     - 0 after the ECO stage's cleaning session (apply route stalled at 90, one DRT-1231 stop); routing, DRC (68 of 338 windows) and LVS pass
     - 9,324 um2, 54,048 cells, 1.91% hold-fix
     - ``032-release.rst``
   * - 034
     - 73e3800, ``make signoff`` from an empty build folder, stopped in the view sessions
     - through the ECO stage and GDS; the ECO judge left the frame reference path at -1.0 ps
     - -1.0 (ECO judge, extracted)
     -
     -
     -
     - 0 after the cleaning session (apply route stalled at 194, one DRT-1231 stop)
     - 53 ECO edits
     - ``034-head-baseline.rst``
   * - 035
     - c4da949 on run 034's ``6_stitch.odb``, four threads
     - detailed placement to global route
     - +56.1 and +47.1 on the two 150 ps paths (global route)
     -
     -
     -
     - not routed
     - lane start cluster of 20 cells; d +15.6 and -1.5 ps
     - ``035-lane-start-cluster.rst``
   * - 036
     - a balanced ``sclk`` distribution on run 034's ``8_cts.odb``, four threads
     - clock stage to global route
     - -23.0 (global route)
     -
     -
     -
     - not routed
     - shift spread 34.8 ps (run 034: 124.5); 558 shift hold buffers at the repair stage (103); not kept
     - ``036-sclk-distribution.rst``
   * - 037
     - 61f9235's setup guard on run 034's ``8_cts.odb``, four threads
     - repair and global route stages
     - +6.74 (global route, run 034: +5.13)
     -
     - +6.04 (functional, FF)
     -
     - not routed
     - hold delay cells 1.91% of cell area (1.82%)
     - ``037-hold-guard.rst``
   * - 038
     - 8d6e61c, ``make signoff`` from an empty build folder, then ``signoff run --release``
     - whole sign-off run, SIGNOFF FAIL: slack (-0.16 ps at SS, one sample buffer endpoint through two hold cells); every other check passes; ``--release`` SIGNOFF FAIL on slack alone (29 passed, lock compared); project checks 12 of 13 (sign-off); the lane edge margin keeps 45.1 ps at SS
     - -0.16
     - -0.16
     - +5.2 (shift, SS)
     - 0
     - 0 after the ECO stage's apply route (321, 23, 7, 0; one DRT-1231 stop); routing, DRC and LVS pass
     - 9,413 um2, 54,306 cells, 2.05% hold-fix
     - ``038-whole-run.rst``
   * - 039
     - the ECO stage's delay cell sizing on run 038's routed database
     - ECO stage, GDS, views; ``signoff run --only electrical,slack,clocks,routing,frozen`` (5 passed)
     - +11.3
     - 0
     - +5.0 (shift, SS)
     - 0
     - 0 after the apply route (353, 22, 7, 0; one DRT-1231 stop); routing passes
     - 90 ECO edits, 40 delay cells made smaller
     - ``039-eco-delay-sizing.rst``
   * - 040
     - bf6b618, ``make signoff`` from an empty build folder, then ``signoff run --release``
     - whole sign-off run, SIGNOFF PASS (28 passed); ``--release`` SIGNOFF PASS (30 passed, lock compared); project checks 13 of 13; release 1.1
     - +11.3
     - 0
     - +5.0 (shift, SS)
     - 0
     - 0 after the ECO stage's apply route (353, 22, 7, 0; one DRT-1231 stop); routing, DRC and LVS pass
     - 9,412 um2, 54,306 cells, 2.04% hold-fix
     - ``040-whole-run.rst``, ``040-release.rst``
   * - 041
     - ``scripts/probe_lane_edge.tcl`` on run 038's clock stage, routed and final databases
     - diagnostic, no stage run
     -
     -
     -
     -
     -
     - lane start offset d +5.4, +6.7 and +37.1 ps; the ECO stage's aim of ``dclk`` (+30.4 ps at the frame flop) makes the shift
     - ``041-lane-edge-offset.rst``
   * - 042
     - lane start taps against the ECO stage's aim, flag flop delay, no chain end on it; on run 038's ``7_dpl.odb``, four threads
     - clock, repair and global route stages
     - +9.91 (global route, run 038: +10.04)
     - 0
     - +1.68 (functional)
     -
     - not routed
     - lane start d -16.2 ps at global route before the aim (run 038: +5.3); flag path +52.5 ps of 150
     - ``042-lane-start-taps.rst``
   * - 043
     - e0f776b, ``make signoff`` from an empty build folder, then ``signoff run --release``
     - whole sign-off run, SIGNOFF PASS (28 passed); ``--release`` SIGNOFF PASS (30 passed, lock compared); project checks 13 of 13; lane edge margin 63.4 ps at SS
     - +14.8
     - 0
     - +1.6 (shift, SS)
     - 0
     - 0 after the cleaning session (apply route stalled at 166; clean 957, 28, 4, 1, 1, 0; one DRT-1231 stop); routing, DRC and LVS pass
     - 9,413 um2, 54,321 cells, 2.07% hold-fix
     - ``043-whole-run.rst``
   * - 044
     - acbbd64, ``make signoff`` from an empty build folder (RTL repair)
     - whole sign-off run, SIGNOFF FAIL: frozen (the ECO pad after the ``lclk`` mux moved two root buffers) and slack (-0.6 ps hold, func, SS, ``scan_in[3]``); project checks 14 of 14; lane edge 144.0 ps of 150 at SS
     - +17.4
     - 0
     - -0.6 (func, SS)
     - 0
     - 0 after the ECO stage's apply route (215, 50, 19, 0; no DRT-1231 stop); routing, DRC and LVS pass
     - 9,432 um2, 54,263 cells, 1.78% hold-fix
     - ``044-rtl-repair.rst``, ``044-whole-run.rst``
   * - 045
     - a5772d8, ``make signoff`` on run 044's routed database (ECO pads ahead of the ``lclk`` mux), then ``signoff run --release``
     - SIGNOFF PASS (28 passed); ``--release`` SIGNOFF PASS (30 passed, lock compared); project checks 14 of 15, lane edge 151.9 ps against 150 at SS
     - +17.4
     - 0
     - +2.6 (shift, SS)
     - 0
     - 0 after the ECO stage's apply route (355, 26, 18, 0; no DRT-1231 stop); routing, DRC and LVS pass
     - 9,437 um2, 54,337 cells, 1.82% hold-fix
     - ``045-eco-pads.rst``
   * - 046
     - 71b4653, ``make signoff`` on run 044's detailed placement (the scan restitch keeps the lane start split buffer)
     - clock stage to the ECO stage, which failed: the apply route stopped with DRT-1231 three times, its limit
     - +11.0 (global route, functional)
     - 0
     - +9.6 (global route, functional)
     - 0
     - not finished
     - lane start d -16.6 ps on the clock stage's database by the probe (run 045: -52.6), -41.1 ps on the routed database (run 045: -66.7)
     - ``046-restitch-split.rst``
   * - 047
     - 6d5b9e6, ``make signoff`` on run 046's routed database (six route attempts)
     - whole sign-off run, SIGNOFF FAIL: clocks (slew 63.1 ps against 60 at TT on five loads of one ``lclk`` leaf); project checks 14 of 14, lane edge 125.3 ps of 150 at SS
     - +12.2
     - 0
     - +4.2 (shift, SS)
     - 0
     - 4 router markers left by the cleaning session (apply route: three DRT-1231 stops, then stalled at 238); routing, DRC and LVS pass
     - 9,445 um2, 54,433 cells, 1.92% hold-fix
     - ``047-eco-retry.rst``
   * - 048
     - 7d94cd1, ``make signoff`` from the clock stage on run 044's detailed placement (Prim-Dijkstra clock topologies); ``signoff run`` again at 1cdbd45 (frozen list without the clock muxes)
     - whole sign-off run, SIGNOFF FAIL: frozen (an exception that matched no change); at 1cdbd45 SIGNOFF PASS (28 passed); ``--release`` at 0bebea4 SIGNOFF PASS (30 passed, lock compared), release 1.2; project checks 14 of 14; clock slew 43.2 ps at TT; lane edge 108.9 ps of 150 at SS
     - +20.2
     - 0
     - +4.5 (shift, SS)
     - 0
     - 0 after the ECO stage's cleaning session (apply route: one DRT-1231 stop, then stalled at 19); routing, DRC and LVS pass
     - 9,435 um2, 54,311 cells, 1.83% hold-fix
     - ``048-clock-topology.rst``
