Run 008: first detailed route at six lanes
==========================================

``make route`` ran twice in ``build/flow`` at eight threads. The first run built the clock stage of run 007 and the timing repair, and stopped at the detailed route, whose ``-bottom_routing_layer`` option the tool now refuses (``DRT-0509``). The second ran the global route with its own repair (run 005), fill (75,185 filler and decap cells) and the detailed route. The flow's settings are those of the commit that adds this record. The figures below are at SS unless a corner is named.

Global route
------------

The global route converged with no overflow after about 14 extra iterations. Timing on the global routes, read in a separate session from ``10_groute.odb`` at each corner of each mode::

    TIMING func SS setup -49.7 hold 10.8
    TIMING func TT setup 154.1 hold 7.2
    TIMING func FF setup 217.7 hold 0.7
    TIMING shift SS setup 6936.0 hold -12.0
    TIMING shift TT setup 7154.1 hold -16.4
    TIMING shift FF setup 7254.5 hold -20.1
    tns max -554.87   (functional)

The worst setup path runs from ``pingpong.copy_set_reg`` to ``pingpong.g_half[0].g_row[3].held[37]_reg/D``, through two buffers on a long select net (133.8 ps in ``place9432``) and a NAND2 at 223.2 ps. The worst shift-mode hold is ``obs_in[501]`` to ``obs_east.d[501]_reg`` at FF, because the global-route stage repairs the functional mode only.

.. list-table:: ``scripts/check_layout.tcl`` on ``10_groute.odb``
   :header-rows: 1

   * - Figure
     - Value
   * - instances (with taps, without fill)
     - 65,253
   * - standard cells without fill, decap and taps
     - 58,317
   * - hold-fix cells
     - 7,663, 782.0 of 9,643.1 um2 (8.11%, FAIL above 8%)
   * - SLVT cells
     - 5,002 (8.6%)
   * - utilization
     - 54.8%

``make check-scan SCAN_DB=build/flow/10_groute.odb`` shifted every chain after the trim and both repairs (2 min 25 s)::

    chain 8: 1004 flops, not inverting, pass
    chain 15: 272 flops, not inverting, pass
    1265 shifts at sclk, 16 chains, 0 failed
    SCAN PASS

Detailed route
--------------

The router left many violations after each pass, most of them end-of-line keep-outs and shorts on M2 to M4::

    [INFO DRT-0199]   Number of violations = 31286.   (pass 0, 10 min)
    [INFO DRT-0199]   Number of violations = 14369.   (pass 1)
    [INFO DRT-0199]   Number of violations = 14326.   (pass 2)
    [INFO DRT-0199]   Number of violations = 6744.    (pass 3)
    [INFO DRT-0199]   Number of violations = 5137.    (pass 4)
    [INFO DRT-0199]   Number of violations = 4256.    (pass 5)
    [INFO DRT-0199]   Number of violations = 3598.    (pass 6)
    [INFO DRT-0199]   Number of violations = 3213.    (pass 7)
    [INFO DRT-0199]   Number of violations = 2955.    (pass 8)
    [INFO DRT-0199]   Number of violations = 2371.    (pass 9)
    [INFO DRT-0199]   Number of violations = 1537.    (pass 10)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1471     99    714     23   1032     29    171     11    193      3      4
    eolKeepOut           0   1482      0   1346      0   2429      0    537      0    255      0     12

The first four passes took eight to thirteen minutes each, the next ones four to ten. The stages before took 3 min 51 s (clock tree), 4 min 51 s (repair in both modes), 11 min 42 s (global route and its repair) and 10 s (fill). The lower global-route adjustments of run 005 (0.20 on M2, 0.10 on M4) let the global route converge, and the crowding then shows up here instead.

Not done
--------

- The ECO stage, the GDS, the views, ``make checks``, ``make checks-fault`` and ``make check-scan`` on the final database were not reached.
- The clock trees on the global routes are slower and wider than on the placement model (run 005): ``dclk`` averages 378.4 ps and ``lclk`` spreads over 128.7 ps. Unless extraction after detailed route reads otherwise, the clock targets are missed.
- Shift-mode hold is not repaired on the global routes.
- No figure here is from extracted parasitics.

Status
------

The detailed route was still running in its twelfth pass when this was written, 83 minutes after it started, with 1,259 violations halfway through that pass. No routed database exists yet, and the DRC count above is the router's own, not signoff's.

Cause of the crowding, read from the netlist
--------------------------------------------

Synthesis flattens the design, and 33,775 of the 45,576 cells of ``1_synth.v`` keep only a generated name (``_67440_``), so they carry no unit. The floorplan splits the core between the west and east units by the area of cells whose names start with a unit's instance (``samples``, ``mapper``, ``encoder``, ``framer``, ``g_lane``), which counts little more than the registers: 880 um2 west and 770 um2 east of 8,048 um2. The encoder's XOR matrix is therefore neither counted nor bound to the west region, and placement spreads it into the corridor and the first channels, where the macros leave only M5 to M7. The next run should keep the unit names through synthesis (a kept hierarchy for the encoder and mapper, or names derived from the unit of each cell's registers) so that the field split counts every cell and a region can hold the encoder west of the field.
