Run 011: clock stage on routed offsets, clock spacing rule, ECO stage and the first whole sign-off run
=====================================================================================================

This run takes run 010's synthesis and floorplan with run 009's clock stage (routed offsets, trim, lift, padding and chains restitched in tree order) and the clock nets' spacing rule, from a clean build folder. A first attempt at commit b7a31d6 stopped in the first pass of the detailed route when its machine was shut down. The run recorded here started again from synthesis at commit f745868, whose stages up to the detailed route have the same inputs, and ran at eight threads. Figures are at SS unless a corner is named.

Clock trees
-----------

The clock stage's own reading on its routed offsets (``reports/clock_padding.txt``)::

   lclk  before  358.3 ps,  0 pads, after  358.3 ps ( 336.7 to  417.7)
   dclk  before  253.6 ps,  5 pads, after  340.5 ps ( 323.1 to  362.3)
   aclk  before  250.4 ps,  5 pads, after  337.7 ps ( 330.6 to  345.5)
   wclk  before  129.1 ps, 12 pads, after  337.9 ps ( 332.1 to  345.6)

The trim removed fourteen delay buffers from ``lclk`` and two from ``aclk`` (``reports/clock_trim.txt``), and ``lclk`` still ends 8.3 ps above the window. The ``lclk`` registers behind the clock gates of the sample buffer and the ping-pong controller sit on the longest branches, and the earliest free registers share their first delay buffers, so no further trim keeps both within the window. This is the third attempt at the ``lclk`` window (runs 007, 009 and this one).

After the tree the chains were restitched in tree order (16 chains of 1,009, 1,009, 1,009, 1,009, 1,009, 1,009, 1,009, 1,009, 1,004, 317, 317, 317, 317, 313, 739 and 272 flops) and 76 buffers on the old scan connections were removed.

Repair and global route
-----------------------

.. code-block:: text

   repair, functional:  [INFO RSZ-0032] Inserted 1536 hold buffers.   worst slack max 11.41  min 4.99
   repair, shift:       [INFO RSZ-0032] Inserted 11 hold buffers.     worst slack min 5.04
   global route, functional: [INFO RSZ-0032] Inserted 202 hold buffers.  worst slack max 11.91  min 4.56
   global route, shift:      [INFO RSZ-0032] Inserted 51 hold buffers.   worst slack min 5.08

The global route had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              583678        229875           39.38%             0 /  0 /  0
   M3              871374        325388           37.34%             0 /  0 /  0
   M4              737316        245260           33.26%             0 /  0 /  0
   M5              862763        126208           14.63%             0 /  0 /  0
   M6              795838        240718           30.25%             0 /  0 /  0
   M7              851305         16226            1.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 781564 um

Detailed route
--------------

With the clock spacing rule on all 1,037 clock nets, the first pass took 36 minutes and left 21,132 violations, most of them end-of-line keep-outs, shorts and spacing on M2 and M3 around the register pins. The second pass had reached 15,487 at 30% after 15 minutes when the route was stopped as not converging in the time left::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2557     77    823     25    608     39    207     15    222      3      3
   eolKeepOut           0   4311      0    822      0    912      0    144      0     93      0      6

The rule now holds only on the 399 trunk nets, which drive the tree's buffers, gates and muxes, and the 638 leaf nets that reach the registers and SRAMs keep the default rule (commit 02f0e87). The global route was run again on the same repaired database, and the detailed route then finished clean in 1 h 23 min 37 s::

   [INFO DRT-0199]   Number of violations = 19127.   (pass 0, 23 min 29 s)
   [INFO DRT-0199]   Number of violations = 3186.    (pass 1, 29 min 7 s)
   [INFO DRT-0199]   Number of violations = 2236.    (pass 2, 17 min 59 s)
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Run 010, with no spacing rule, had taken 19 min 48 s for the same route.

Sign-off on the routed database before the ECO
----------------------------------------------

``signoff run`` whole on the routed database (``12_route.odb``, streamed to GDS by ``flow/gds.py``), before the ECO stage, in 30 minutes. Everything but the following passed or was open only because a pending row had gone stale:

.. code-block:: text

   slack setup/func/SS -0.059999 ns, samples.write_pointer[1]_reg/QN to samples.beat_count[1]_reg/D; 5 of 24100 endpoints miss
   slack hold/func/FF -0.003453 ns, samples.hold_data[193]_reg/QN to samples.entry[961]_reg/D; 6 of 24094 endpoints miss
   slack hold/shift/SS -0.052979 ns, samples.hold_data[45]_reg/QN to samples.entry[1325]_reg/D; 641 of 24096 endpoints miss
   slack hold/shift/FF -0.039119 ns, samples.hold_data[193]_reg/QN to samples.entry[961]_reg/D; 1157 of 24096 endpoints miss
   slack output_hold/shift/FF -0.020302 ns, regs.axi_rdata[10]_reg/QN to axi_rdata[10]; 32 of 805 endpoints miss
   clocks port_skew/func/SS/lclk 0.047318 ns (at most 0.044444), encoder.row_data[194]_reg/CLK at 0.3669, mean 0.3196
   electrical slew/func/SS 57 pins over; worst _838_/A 1.145 ns (at most 0.32), _832_/A 0.9767 ns
   electrical port_buffers 84 ports meet logic with no buffer or pad between: aclk_rst_n, axi_araddr[0], ...
   ir drop/VSS 3.0453 % (at most 3), 21.3 mV at pingpong.g_set[0].g_column[4].memory.macro

Routing, DRC (0 violations), LVS, antenna, placement, grid, macros, parasitics, corners, gate simulation, power (159.0 mW), equivalence, RTL match, crossings, structure, SDC, exceptions and constraints passed.

Diagnosis:

- The shift-mode hold misses lie behind the clock gates. The shift SDC holds ``scan_en`` at 1, which is the gates' SE input, and OpenSTA then passes no clock edge through the gates, so the flow's own shift sessions left those registers untimed and unrepaired. Sign-off times them.
- The functional hold misses at FF read 5.2 ps worse in sign-off than in the flow's own extraction of the same database (-3.5 against +1.8 ps).
- The worst slew is a tie cell that serves several pins over a long net; the flow never split tie fanout. The other slew misses are drivers of long nets that the repair on global routes did not see.
- The flow never buffered the ports.

Fix, in the ECO stage (``flow/eco.tcl``): the shift session holds the scan flops' SE pins at 1 in place of the ``scan_en`` port, so that the clock gates pass the clock; the hold target is the flow's margin plus 5 ps; every port that meets logic gets a buffer; every tie pin gets a tie cell of its own. The repair and global-route stages still leave the gated registers untimed in shift mode, and still do not buffer the ports; that fix belongs in the stages before routing and needs a new run.

Project checks on the routed database
-------------------------------------

``scripts/check_layout.tcl`` on ``12_route.odb``::

   instances 156649, of which 52882 standard cells without fill, decap and taps
   hold-fix cells 1786, 182.1 of 9127.5 um2, 2.00% of standard-cell area
   SLVT cells 10970 of 52882, 20.7%
   die 257.040 x 128.520 um, 2.000 times as wide as tall
   utilization 47.5% (cells, taps and macros over the core)
   PASS layout targets

``scripts/check_clocks.tcl`` read every tree about 100 ps short at first (``lclk`` 212.5 ps, ``dclk`` 196.5 ps with 2.5 ps of skew over 1,583 registers), and ``report_parasitic_annotation`` showed why: straight after ``extract_parasitics``, with no estimate before it, all 54,256 drivers were unannotated, so the trees had no wire delay. The check now writes the extracted parasitics to a SPEF and reads them back (224 drivers unannotated, the constant and unconnected ones), and its SS figures then equal the sign-off run's mean clock arrivals to 0.1 ps::

   SS lclk  registers  9078, insertion mean  319.6 ps,  292.6 to  369.5, skew  76.8 ps, SRAMs  315.0 to  367.0 ps
   FAIL lclk mean insertion 319.6 ps at SS is outside 330 to 350 ps
   SS dclk  registers  1583, insertion mean  291.8 ps,  278.8 to  311.5, skew  32.8 ps
   FAIL dclk mean insertion 291.8 ps at SS is outside 330 to 350 ps
   SS aclk  registers   741, insertion mean  315.8 ps,  308.4 to  322.3, skew  13.9 ps
   FAIL aclk mean insertion 315.8 ps at SS is outside 330 to 350 ps
   SS wclk  registers   274, insertion mean  330.2 ps,  325.7 to  338.4, skew  12.7 ps
   SS lclk, dclk and aclk mean insertions lie within 27.8 ps

At TT and FF, where only skew and spread are judged, the check passed::

   TT lclk  registers  9078, insertion mean  239.0 ps,  217.9 to  282.5, skew  64.7 ps, SRAMs  230.6 to  280.0 ps
   TT lclk, dclk and aclk mean insertions lie within 18.9 ps
   FF lclk  registers  9078, insertion mean  195.1 ps,  177.0 to  236.6, skew  59.6 ps, SRAMs  184.1 to  233.7 ps
   FF lclk, dclk and aclk mean insertions lie within 13.4 ps

The clock stage had read ``lclk`` 358.3, ``dclk`` 340.5, ``aclk`` 337.7 and ``wclk`` 337.9 ps on its global-route estimates, 8 to 49 ps more than extraction. The stage pads to those estimates, so the trees end short. The next clock stage has to judge the trees on extracted routes or correct its estimate by this offset.

The clock check's bad input (``tests/cases/clock_fault.tcl``) had never run on a routed database. It needed the Liberty files loaded for ``insert_buffer``, and a ``wclk`` leaf name that exists (the lane FIFO read clock leaves). On the routed database it now makes the check fail as intended::

   FAIL aclk mean insertion 496.6 ps at SS is outside 330 to 350 ps
   FAIL wclk skew 167.2 ps at SS is above 80 ps
   FAIL lclk, dclk and aclk mean insertions at SS lie 204.8 ps apart, above 30 ps

The scan shift check (``make check-scan``) passed all 16 chains on the global-routed database, 1,265 shifts; its bad input needed to follow hold delay cells on the chain links (commit 156c3f3) and then failed chains 3 and 12 as intended.

The worst setup and hold paths of the sign-off run are in ``011-worst-paths.txt``. The worst shift-mode hold path shows the cause of the shift misses: in shift mode ``sclk`` clocks both the ``dclk`` tree of ``samples.hold_data`` (0.314 ns to the launch register) and the ``lclk`` tree behind the sample buffer's clock gate (0.450 ns to ``samples.entry``), so a functional crossing becomes a same-clock path with 136 ps of skew against it.

ECO stage
---------

The ECO stage ran on ``12_route.odb`` in two sessions. The functional session read 4 setup endpoints failing (-84.9 ps) and 381 hold endpoints under the 10 ps target, and then::

   eco func: 850 port buffers added
   eco func: 4 hold buffers taken out, 381 delay cells added, 0 endpoints still under 10.0 ps hold or failing setup
   eco func: 49 tie cells added

The port-buffer rule of the ECO buffers every signal port that does not already meet exactly one buffer, so it buffered 850 ports where sign-off had named 84: the observation bus and the lane outputs drive or are driven by registers, which sign-off does not count as logic.

The shift session, with the scan flops' SE pins held in place of ``scan_en``, read 1,915 hold endpoints under 10 ps and added a delay cell at each; 163 stayed under the target with the largest delay cell (HB4), and the 50 that the log prints lie between 3.5 and 9.9 ps.

A first attempt routed only the 2,374 touched nets (a fresh global route gave guides to exactly those nets, then the detailed router): the first pass grew to 2,205,204 violations at 80% and was stopped. The stage now routes the whole block again once, in the shift session.

The shift session then took out every signal wire and routed the block again (``eco shift: 2835 nets touched, 57255 nets routed again``): 19,758 violations after the first pass, 3,057 after the second, 0 after the eighth, in 1 h 16 min 9 s, with no antenna violation. Its own extraction read no shift-mode endpoint failing (worst hold +1.72 ps).

Final database
--------------

``make final gds``, then in parallel ``signoff run signoff/jtx_link.toml --record`` (31 minutes) and one ``make -k -j4`` of the views, the project checks and their bad inputs, the timing report and the picture. ``make signoff`` runs the same steps one after another; it was not run as one command for run 011.

The sign-off run ended ``SIGNOFF FAIL`` because two pending rows had gone stale (``frozen`` and ``record`` passed); every other failing item was under a pending row::

   OPEN  slack   setup/func/SS: -0.00499 ns, mapper.read_pointer[0]_reg/QN to samples.read_pointer_seen[0]_reg/D; 1 of 24100 endpoints miss
                 output_hold/shift/FF: -0.008533 ns, regs.axi_rdata[30]_reg/QN to axi_rdata[30]; 31 of 805 endpoints miss
   OPEN  clocks  slew/func/TT: 65.937 ps (at most 60), pingpong.g_half[0].g_row[2].held[25]_reg/CLK; 7 of 11676 pins over (also shift/TT)
   OPEN  electrical  slew/func/SS: 81 pins over; worst _796_/A 0.4556 ns (at most 0.32)
   OPEN  ir      drop/VSS: 3.0463 % (at most 3), 21.3 mV at pingpong.g_set[0].g_column[4].memory.macro
   SIGNOFF FAIL jtx_link (not signed off): 24 passed; failed: frozen, record; open: ir, slack, clocks, electrical

.. list-table:: Routed database before the ECO stage and final database, sign-off figures
   :header-rows: 1

   * - Figure
     - Before the ECO
     - Final
   * - setup, functional, SS
     - -60.0 ps, 5 endpoints
     - -5.0 ps, 1 endpoint
   * - hold, functional, SS / TT / FF
     - +0.03 / +5.6 / -3.5 ps
     - +17.7 / +10.1 / +0.9 ps
   * - hold, shift, SS / TT / FF
     - -53.0 / -37.7 / -39.1 ps, up to 1,157 endpoints
     - +4.9 / +7.9 / -8.5 ps, 31 output ports at FF
   * - slew over 0.32 ns at SS
     - 57 pins, worst 1.145 ns
     - 81 pins, worst 0.456 ns
   * - ports meeting logic with no buffer
     - 84
     - 0
   * - clock slew at TT over 60 ps
     - none
     - 7 pins, 65.9 ps
   * - lclk port-register skew at SS
     - 47.3 ps, 1 register over 44.4 ps
     - passes
   * - VSS drop
     - 3.045%
     - 3.046%
   * - hold-fix share (``scripts/check_layout.tcl``)
     - 2.00%
     - 3.84% (4,078 cells)
   * - standard cells, area
     - 52,882, 9,127.5 um2
     - 56,073, 9,395.4 um2
   * - utilization
     - 47.5%
     - 48.3%
   * - power on the workload
     - 159.0 mW
     - 159.9 mW

The flow's own extracted reading of the final database (``make timing-report``) was +15.3 ps setup at SS and +6.4 ps functional hold at FF, and +10.0 ps shift-mode hold at FF with no endpoint failing: up to 20 ps better than sign-off. The ECO stage's targets therefore need about 20 ps more margin, or the stage has to read the paths as sign-off does; that is the next change.

Project checks on the final database: layout PASS (hold-fix 3.84%, SLVT 19.6%, 2.000:1, 48.3%) and its bad input fails all four targets (after the fixes of commit 2875d40); clocks miss the SS window (``lclk`` 322.2, ``dclk`` 294.2, ``aclk`` 316.7, ``wclk`` 330.9 ps; skew 66.7, 34.9, 14.3, 12.3 ps; spread 28.0 ps) and pass at TT and FF, and the bad input fails all three expected lines; the scan shift passes all 16 chains on the final netlist and its bad input fails chains 3 and 12; the four-state check passes and its bad input fails.

Next run
--------

- Time shift mode in the repair and global-route stages with the scan flops' SE pins held instead of ``scan_en``, buffer the ports and split tie fanout at placement, so that the ECO stage has little left.
- Correct the clock stage's estimate by the offsets measured here (8 to 49 ps) or judge the trees on extracted routes, and check clock slew at TT.
- Strengthen the grid over the north SRAM row for the VSS drop.
- Give the ECO stage the margin that the difference to sign-off calls for, and size drivers for slew on sign-off's reading.
