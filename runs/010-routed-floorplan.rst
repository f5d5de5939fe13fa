Run 010: unit names, paired SRAM columns, and the first complete detailed route
================================================================================

Run 008 left the detailed route at 1,537 violations after eleven passes, with the encoder's XOR matrix spread into the corridor between the SRAM rows. This run changes synthesis and the floorplan and routes the block from a clean build folder at commit 4e5586b, with the shift-mode session of the global-route stage fixed in the next commit. It ran at eight threads. Figures are at SS unless a corner is named.

Cause
-----

Two readings of run 008 gave the cause:

- Flat synthesis left 33,775 of 45,576 cells with generated names, so the floorplan's west/east split counted 880 um2 west and 770 um2 east, little more than the registers, and no region held the encoder.
- Global placement read the seven soft channel blockages as fixed area, 8,200 um2 of the 28,225 um2 core::

      [INFO GPL-0017] Fixed instances area:        14683.285 um^2
      [INFO GPL-0019] Utilization:                    60.675 %
      [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

Fix
---

- Synthesis maps each unit (sample buffer, mapper, encoder, ping-pong, framer, lane FIFOs, obs stages, registers) with its own hierarchy kept, names every generated cell inside its module, and flattens after mapping. Every cell then carries its unit's instance name. The netlist grew from 45,576 to 47,141 cells, 1,090 of them buffers at the unit boundaries.
- The SRAM columns stand in mirrored pairs that share one channel (review case N1's reserve), so the field is 122.9 um wide with four channels instead of seven.
- The floorplan sizes the core for the cells after the clock trees and repair (a fifth more area, from run 008), so that the routed block ends near 50% utilization.
- Placement density 0.5 in place of 0.6, and global-route adjustments of 0.35, 0.30 and 0.20 on M2 to M4 (run 008 had 0.20, 0.20, 0.10), because run 008's router failed on exactly those layers.
- Shift-mode hold is repaired on the global routes in a session of its own.

.. code-block:: text

   floorplan: die 257.040 x 128.520 um, core 252.720 x 124.200 um, cells 8292.6 um2 (9951.1 um2 with growth), macros 5617.9 um2
   floorplan: macro field x 101.574 to 224.454 um, west units 4581.9 um2, east units 1403.2 um2
   [INFO GPL-0019] Utilization:                    41.836 %

Global placement put the encoder north-west of the field, the mapper and the sample buffer by the west pins, the register file at the mouth of the corridor, the ping-pong controller in the corridor and the lane FIFOs east of the field.

Global and detailed route
-------------------------

The global route converged with no overflow after four extra iterations, in 52 s (run 008: about 14, and 5 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              583570        215593           36.94%             0 /  0 /  0
   M3              871374        313904           36.02%             0 /  0 /  0
   M4              737316        236292           32.05%             0 /  0 /  0
   M5              862763        115443           13.38%             0 /  0 /  0
   M6              795838        235073           29.54%             0 /  0 /  0
   M7              851305         24970            2.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 769069 um

The detailed route finished in 19 min 48 s with no violation and no antenna violation::

   [INFO DRT-0199]   Number of violations = 16449.
   [INFO DRT-0199]   Number of violations = 2616.
   [INFO DRT-0199]   Number of violations = 1973.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Results
-------

.. list-table:: Run 008 and run 010
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - synthesized cells
     - 45,576
     - 47,141
   * - die
     - 244.08 x 122.04 um
     - 257.04 x 128.52 um
   * - free area used at global placement
     - 60.7%
     - 41.8%
   * - global-route overflow iterations, run time
     - about 14, 5 min
     - 4, 52 s
   * - router violations
     - 31,286 after pass 0, 1,537 after pass 10, not finished
     - 16,449 after pass 0, 0 after pass 6 (19 min 48 s)
   * - standard cells without fill, decap and taps
     - 58,317 (9,643 um2)
     - 56,395 (9,494 um2)
   * - hold-fix cells (``scripts/check_layout.tcl``)
     - 8.11%
     - 5.64% (5,244 cells, 535 um2)
   * - SLVT share
     - 8.6%
     - 19.8%
   * - utilization
     - 54.8%
     - 48.7%

Timing on the routed database, extracted, read in a separate session for each mode::

   func  SS setup  4 endpoints failing, worst -88.4 ps
   func  TT hold   2 endpoints failing, worst  -0.7 ps
   func  FF hold 146 endpoints failing, worst  -6.4 ps
   shift SS hold   1 endpoint failing,  -2.6 ps (dclk_rst_n to dclk_reset_sync.stage1/RESETN)

The four setup misses are ``dclk`` to ``lclk`` crossings in the sample buffer (``samples.write_pointer`` to ``samples.beat_count``), whose data path holds three HB4 delay cells (349 ps at SS) that the repair stage put there on placement parasitics. Their hold slack at FF is 83.7 ps, so two of the three are not needed. The functional hold misses are ``samples.entry`` inputs at FF. The global-route stage's own session read +12.9 ps setup and +5.0 ps hold at its end, and a fresh session on the same database with global-route parasitics read -101.9 ps, so the in-session reading cannot be trusted at this stage.

Not done
--------

The first ECO script tried ``repair_timing`` on the extracted parasitics and stopped with ``[ERROR EST-0104] inconsistent parasitics state``, so this database has no ECO, GDS or views. The clock trees were built by the clock stage of run 008 (``lclk`` 363.0 ps mean on the placement model). Runs 009 and 011 take both on.
