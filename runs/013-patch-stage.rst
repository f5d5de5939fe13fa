Run 013: the patch stage after the ECO stage's full route
==========================================================

Run 012 and its follow-ups (012b, 012c) left two sign-off misses that the ECO stage's full route makes: one hold endpoint at FF (-0.75 ps) that the stage had left at +15 ps before the route, and 15 pins over the 0.32 ns slew limit at SS. This record covers one failed change to the ECO stage (run 013a), the new patch stage and its trial on run 012b's ECO database (run 012d), and run 013, the flow from ``make`` with both. It is written as the runs go, and ends where they had reached at its last commit. All runs are at eight threads unless named.

Causes found on run 012b's databases
------------------------------------

**Slew.** The 15 pins are the far ends of long two-pin nets: the synthesized output buffers (``_791_``, ``_326_``, ``_803_`` and others, at x = 254 um by the east edge) are driven by placement's repair buffers at x = 65 to 92 um, and the scan-out drivers ``_028_`` to ``_031_`` sit by their chains' last registers while their ports are on the south edge (``scan_out[12]``: driver at 2.5, 74.1 um, port at 238.0, 0.2 um). On run 012's routed database (``12_route.odb``, extraction read back in a scratch session), ``_791_/A`` read 0.195 ns; after the ECO stage's full route, 0.462 ns. The full route takes the net along the top edge on M4 in pieces of about 4 um with a via down to M3 or up to M5 between each:

.. code-block:: text

    - net7901 ( _791_ A ) ( place7901 Y ) + USE SIGNAL
      + ROUTED M4 ( 65385 126876 ) ( 66684 * )
      NEW M4 ( 70713 126876 ) ( 74652 * )
      NEW M4 ( 78669 126876 ) ( 82629 * )
      ...
      NEW M5 ( 66684 126540 ) ( * 126876 )
      NEW M3 ( 70713 126540 ) ( * 126876 )

The ECO stage had judged its slew fixes on the routes before its full route, where this net was well inside the limit. Sign-off judges the limit at cell pins only; with a design-wide limit set in a scratch session, the scan-out ports read up to 0.873 ns at SS (``scan_out[12]``), at the end of wires of up to 310 um.

**Hold.** The full route takes the clock nets out and routes them again, which moves the trees' arrivals: one hold endpoint moved by more than 15 ps (record of run 012).

Run 013a: the clock nets' wires kept through the ECO stage's full route (failed)
---------------------------------------------------------------------------------

Commit 7445c11 kept the wires of the 1,141 clock nets in the ECO stage's full route, so that the trees' arrivals would stay as judged. The global router skipped them (59,359 nets routed), but the detailed router's first pass ended at 171,261 violations, against 18,914 in run 011's full route, and it then stopped::

   Error: checkConnectivity break, net clknet_leaf_8_pingpong.g_capture\[0\].capture_clk
   ...
   [ERROR DRT-0206] checkConnectivity error.

104 clock nets broke the check. The functional session writes its database after extraction, and extraction drops the router's patches, so the kept clock wires were no longer whole. Commit 8bfba15 takes the change back; the ECO stage routes every signal and clock wire again, as in run 012.

The patch stage
---------------

``flow/patch.tcl`` runs after the ECO stage, in three sessions (``make patch``, ``13_patch.odb``): a judging session a mode on the extracted routes, each writing a list of edits, and an apply session that reads the ECO stage's database afresh, makes the edits, legalizes the new cells with every other cell locked, takes the wires of the touched nets out, routes them by an incremental global route and a detailed route, and writes the database. The touch-up stage now reads ``13_patch.odb``.

- Hold: an endpoint under 3 ps at any corner gets a delay cell on its own pin, the smallest that meets 3 ps and keeps setup above 10 ps or where it was.
- Slew, judged against 0.9 of the Liberty's limit (288 ps) with the limit set on the design for the judging session only, so that output ports are judged too: a two-pin net, or an output port's net with one driver, gets a chain of BUFx4 along the straight course from the driver, one for each 120 um and at least one; a driver with several loads takes the next size of its kind. A net that an edit has changed is not judged again in that session, since it keeps its old route's parasitics until it is routed.
- The detailed route of a routed block can stop with DRT-1231 on a pin of a net that no edit touched. The stage takes that net's wire out and routes again, up to three times.

Run 012d: the patch stage on run 012b's ECO database
----------------------------------------------------

Started by hand in a scratch folder on a copy of run 012b's ``13_eco.odb``, at seven threads beside the ECO stage of run 013. The judging sessions:

.. code-block:: text

   patch func: 3 hold endpoints under 3.0 ps
   patch func: slew judged against 288.0 ps
   patch func: no larger cell for encoder.remainder\[43\]_reg (SDFHx1_ASAP7_75t_L) at encoder.remainder[43]_reg/QN
   patch func: port scan_out[12] gets 2 buffers
   ...
   patch func: 38 nets split and 3 drivers resized for slew
   patch shift: 8 hold endpoints under 3.0 ps
   patch shift: 0 nets split and 0 drivers resized for slew
   patch shift: 52 edits written

A first trial of the judging sessions split some nets twice, because the driver's pin and the load's pin of one net were both in the list; the stage now skips a pin that it has mended and every net that an edit changed. The apply session placed 52 cells (largest move 10.7 um) and routed 94 nets again. The detailed router walks the whole block in its first two passes, about 18 minutes each here (1,280 violations after the first, 34 after the second), and in the third it stopped::

   [ERROR DRT-1231] Pin pingpong.g_half\[1\].g_row\[0\].held\[192\]_reg/D does not have access point
   patch: attempt 1 stopped at pingpong.g_half\[1\].g_row\[0\].held\[192\]_reg/D; net pingpong.u12139 is routed again

That register is 26 um from the nearest new cell, and its net was not touched. The second attempt took that net's wire out, ran the first two passes again (1,308 and 62 violations) and then 60 passes on stubborn tiles, which stayed at 28 violations; the antenna check found none. The whole apply session took 1 h 55 min. The violations (``reports/patch_drc.rpt``):

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      1      0      1      0     20
   Short                1      1      0      3      0      1      0

Twenty of them are V5 cut spacing on the long nets that the stage split (``net7256``, ``patch_func_9_net`` and others), at x positions about 16 to 24 um apart along one row; the shorts are between new routes and neighbours, two of them against the supply.

The timing report's script (``flow/timing_report.tcl``, extraction read back) on that database, before the touch-up:

.. code-block:: text

   func  SS setup worst    -18.5 ps  failing endpoints    18  total      -91.3 ps
   func  SS hold worst      7.9 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     82.2 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     12.0 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    126.3 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   func  slew: 0 pins over the limit (reports/final_slew_func.txt)
   shift SS hold worst     25.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     19.0 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   shift slew: 0 pins over the limit (reports/final_slew_shift.txt)

Against run 012b's ECO database (the same database, which run 012c then touched up): hold at FF from -0.75 ps to +3.2 ps in both modes, and slew from 15 pins over to none. Setup at SS is what the touch-up stage then mends with SLVT swaps (run 012b: -19.1 ps to +3.0 ps). The patch stage's own route is the cost: 28 violations that sign-off's routing and DRC checks would fail.

A cleaning route on run 012d's database
---------------------------------------

In a scratch session at seven threads, the wires of the 18 signal nets named in run 012d's router report were taken out (their guides kept) and ``detailed_route`` ran again on the patched database: 396 violations after the first pass, then 24, 16, 1, 1 and 0, in 49 minutes. The patch stage now ends with such a route, up to twice, wherever its first leaves violations; that step has not run from ``make``.

Run 013: the flow from ``make`` at commit 81fd0a4
-------------------------------------------------

``make eco`` ran the ECO stage again (the stage's script is back to run 012's), and its database has the same MD5 as run 012b's; ``make patch`` then made the same 52 edits as run 012d and ended at the same 28 violations after the same DRT-1231 and second attempt (2 h 10 min for the stage); the touch-up swapped 18 cells to SLVT (0 setup and 0 hold endpoints left failing on its reading). A script outside the repository then ran ``make gds``, the whole ``signoff run`` (with ``--record``), ``make views`` beside it, and the project's checks.

The patch stage's buffer in front of an output port moved the port to a new net and left the driver on the old net, which keeps the port's name. The written netlist then has a wire named after the port on the old driver and an ``assign`` from the new net to the port, that is two drivers on each of the 11 scan-out ports that got buffers. Sign-off read it so::

   FAIL  structure    fail loop: 11 combinational loops ...; fail drivers: 11 nets with drivers that can fight ...: scan_out[10], scan_out[11], ...
   FAIL  equiv        fail loops: only in the final netlist: the loop through scan_out[2], ...
   FAIL  frozen       fail logic: 11 changes: scan_out[10] (its logic differs from _028_.Y+patch_shift_4.Y on), ...
   FAIL  rtl          fail loops: only in the final netlist: the loop through scan_out[2], ...

The layout itself is as intended (``lvs`` passes, 7 of 7). The patch stage now keeps the port on its net and moves the driver to the new one, as the ECO stage's port buffers do; that fix has not run.

Timing and slew passed under sign-off for the first time::

   FAIL  electrical   fail pending/*: nothing fails under the pending row jtx_link:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row jtx_link:slack: remove the row

Sign-off groups of run 013 (``build/signoff/jtx_link``, the command's summary line)::

   SIGNOFF FAIL jtx_link (not signed off): 23 passed; failed: equiv, rtl, structure, frozen, slack, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

Slack and electrical failed only on their pending rows, under which nothing failed. Routing passed (5 of 5), DRC passed (3 of 3; the deck ran on 68 of the die's 338 windows), LVS 7 of 7, IR drop 2.23% (15.6 mV) on the worse rail, clocks 19 of 19. Recorded figures (``runs/signoff.csv``): setup +3.98 ps, hold +2.51 ps, 9,647 um2 of cells, 160.2 mW, 695,827 um of wire. The router's own report of the patch stage still lists its 28 violations, 6 of them shorts (two against the supply nets), which neither the routing nor the DRC group reported; they are not taken as clean here.

The flow's timing report on the final database (``reports/final_timing_*.txt``; worst paths in ``013-worst-paths.txt``)::

   func  SS setup worst      4.0 ps  failing endpoints     0  total        0.0 ps
   func  SS hold worst      7.9 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     82.2 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     12.0 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    126.3 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   func  slew: 0 pins over the limit
   shift SS hold worst     25.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     19.0 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst      3.2 ps  failing endpoints     0  total        0.0 ps
   shift slew: 0 pins over the limit

The project's scan shift check fails on it: ``scan_out`` is unknown after the chain has filled on 11 of 16 chains (2, 3 and 6 to 14), the ports with two drivers in the netlist; the other five shift. Its bad-input test then failed as well, because chain 12, whose bypassed flop it should find, is already unknown at ``scan_out``. The other project checks: layout targets pass (59,404 standard cells, hold-fix 6.04%, SLVT 18.6%, 2.000:1, utilization 49.1%), clock targets pass at SS, TT and FF (``lclk`` 331.9, ``dclk`` 341.1, ``aclk`` 338.0, ``wclk`` 331.6 ps at SS), and the layout, clock and four-state checks fail on their bad inputs as they should. The layout check counts hold-fix cells by name and did not count the patch stage's 11 delay cells (0.64 um2, which leave the share at 6.04%); the stage names them ``patch_MODE_hold_N`` since commit eafac65, and the check counts that name.

Run 012e: touch-up, GDS and a whole sign-off run on the cleaned database
------------------------------------------------------------------------

Started by hand on the database of the cleaning route above, at seven threads beside run 013's sign-off run (``signoff run -D flow=...``, not recorded): the touch-up swapped the same 18 cells to SLVT, and sign-off failed the same four groups on the same scan-out netlist fault, and passed routing, DRC, LVS, slack and electrical like run 013.

Next run
--------

- The patch stage at commit eafac65: the port keeps its net (structure, equivalence, frozen and RTL comparison), the cleaning route, hold cells named for the layout check. None of it has run from ``make``.
- Split the long two-pin and output-port nets in the ECO stage before its full route, so that the patch stage makes only local edits and its route has less to do.
