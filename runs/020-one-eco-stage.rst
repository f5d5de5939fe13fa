Runs 020 and 021: the new flow to the final database, and a whole run stopped by a placement fault
==================================================================================================

Run 020
-------

Run 020 built the frozen RTL (commit 0da4a5d) with the new flow from an empty build folder, as a working copy of the flow that commit 6356fec then landed, less one step: the port buffers stayed where global placement put them. It ran ``make final`` and then ``make gds views check-clocks check-layout check-views`` and ``make timing-report``. It decided the ECO stage's targets for the next run. ``signoff run`` was not run on it.

Before routing:

- 845 port buffers before placement, and every chain ending 3.5 to 173.2 um from its ``scan_out`` pin (run 017: the scan-out drivers stood up to 310 um from their pins).
- Repair after the trees, on global routes: 1,338 functional and 936 shift hold buffers; 34 functional endpoints kept out of shift hold repair by the setup guard.
- Final global route: +10.98 ps of setup, +9.57 ps functional and +9.43 ps shift hold, no overflow, 471 and 205 hold buffers; the guard kept 138 endpoints.
- Detailed route: 19,021, 3,363, 2,098, 86, 1, 1, 0 violations by iteration (43 minutes).

The ECO stage took 25 minutes::

   eco aim: lclk   340.2 ps before, 0 pads and 0 flavour swaps,  340.2 ps after
   eco aim: dclk   321.0 ps before, 1 pads and 0 flavour swaps,  337.9 ps after
   eco aim: aclk   316.6 ps before, 1 pads and 2 flavour swaps,  341.3 ps after
   eco aim: wclk   330.4 ps before, 1 pads and 2 flavour swaps,  339.7 ps after
   eco func: before, 707 setup endpoints under 2.0 ps, 2 hold endpoints under 0 ps, 6 under 3.0 ps
   eco func: 380 cells swapped to SLVT for setup
   eco shift: before, 0 setup endpoints under 2.0 ps, 0 hold endpoints under 0 ps, 5 under 3.0 ps
   eco apply: 404 edits, 20 cells placed, 46 nets routed again

The routed database had 2 hold endpoints under 0 ps in functional mode and none in shift mode, against 30 and 48 in run 019, and the apply route ended at no violation (797, 28, 10, 0 by iteration) with no DRT-1231 stop, so the cleaning session had nothing to do. The 707 setup endpoints under 2 ps came from the aim itself: the pads moved ``dclk`` 17 ps and ``aclk`` 25 ps later, which takes setup from the ``dclk`` to ``lclk`` crossings.

The final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 020
   * - setup at SS (flow's extracted timing)
     - +3.1 ps
     - -2.4 ps, 4 endpoints, -6.6 ps total
   * - hold, functional SS / TT / FF
     - +21.8 / +14.0 / +3.9 ps
     - +10.1 / +11.6 / +3.3 ps
   * - hold, shift SS / TT / FF
     - +29.5 / +14.0 / +3.9 ps
     - +4.4 / +6.9 / +1.6 ps
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 336.5 / 337.9 / 344.5 / 332.5 ps
     - 340.1 / 342.2 / 344.8 / 342.9 ps
   * - skew at SS, ``lclk``
     - 70.7 ps
     - 47.4 ps
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT / FF
     - 8.0 / 2.7 / 6.3 ps
     - 4.7 / 2.3 / 8.4 ps
   * - standard cells, hold-fix share, SLVT share
     - 57,015, 4.92%, 19.3%
     - 54,502, 3.22%, 21.2%
   * - post-route work
     - ECO (full route), patch, cleaning, touch-up: about 3 h 20 min in run 017
     - one ECO stage: 25 minutes

Two misses decided the next run. The padded trees read 3.2 to 4.3 ps more on the final routes than the aim had read (``aclk`` at 344.8 ps, 0.2 ps inside the 5 ps margin), because a pad's new net carries no wire when it is judged, and setup at SS fell from the +2.4 ps that the functional session judged to -2.4 ps. Commit 2d3f5f5 trims a padded domain to 2.5 ps below 340 ps and judges setup against 6 ps. The view check failed at the lanes and AXI clock-to-output (up to 5.6 ps at FF), whose output nets reach 4 fF because the port buffers stood away from their pins. Commit 6356fec already sets them in front of their pins.

Run 021
-------

Run 021 is ``make signoff`` from an empty build folder at commit 69a74e9, with the S1 fix. The detailed placement stage set each port buffer before the last port that its pins' nets reach, and the supply nets reach the supply pins, so all 845 buffers went towards the boxes of ``VDD`` and ``VSS``. Placed wire rose from 567,415 um (the same netlist with the fault mended) to 802,881 um, and the clock stage's global route had run 45 minutes on one core when the run was stopped. Commit 5f594a1 takes signal nets only, and run 022 started from an empty build folder on it.
