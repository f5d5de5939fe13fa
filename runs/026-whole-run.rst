Run 026: ``make signoff`` whole at 46557e4, SIGNOFF FAIL (electrical)
=====================================================================

Run 026 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder on a fresh clone of commit 46557e4, at eight threads, started at 05:32 UTC and not moved. It is the first whole run with commit bf49547 (synthesis buffers alone on ports take ``BUFx4`` in detailed placement). From 06:03 it shared the machine with run 027 (16 threads on 15 cores while both routed). It ended at 08:12, 2 h 40 min after the start.

Synthesis to detailed route
---------------------------

- Hold buffers: 940 functional and 67 shift after the trees, 1 and 59 on the final global routes.
- Final global route: +9.12 ps of functional setup, +9.37 ps of hold, +10.01 ps of shift hold.
- Detailed route: 20,499, 3,273, 2,405, 33, 3, 3, 0 violations by iteration, written at 07:03.

ECO stage
---------

::

   eco aim: lclk   341.6 ps before, 0 pads and 0 flavour swaps,  341.6 ps after
   eco aim: dclk   324.6 ps before, 1 pads and 1 flavour swaps,  336.6 ps after
   eco aim: aclk   317.8 ps before, 1 pads and 0 flavour swaps,  334.9 ps after
   eco aim: wclk   331.5 ps before, 1 pads and 3 flavour swaps,  338.4 ps after
   eco func: no larger cell for wire10408 (BUFx24_ASAP7_75t_R) at g_lane[0].fifo.entry[113]_reg/SE
   eco func: 2 nets split and 2 drivers resized for slew
   eco apply: 87 edits, 72 cells placed, 142 nets routed again

The apply route went 252, 0.

Sign-off
--------

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 30 pins over; worst g_lane[0].fifo.read_data[7]_reg/SE 0.3542 ns (at most 0.32)
         fail slew/func/FF: 37 pins over; worst g_lane[0].fifo.read_data[7]_reg/SE 0.3772 ns (at most 0.32)
         (the same pins in shift mode, and at TT)
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   figures: ... cell_area_um2=9314.2 wire_length_um=6.8231e+05 power_mw=160.65 setup_slack_ns=0.002667 hold_slack_ns=0.003865 exceptions=26 excepted_endpoints=760
   SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: electrical

Every over-limit pin is a scan-enable pin of lane 0's FIFO on net ``net10407``: 91 loads inside 13 by 7 um, driven by a ``BUFx24`` that the design repair placed. Its extracted wire is 9.75 fF (10.04 fF in run 024) and its resistances sum to 5.26 kOhm (4.95 kOhm), yet the far pins read 354 ps of slew at SS against 221 ps in run 024, while the driver's own output reads 67.5 ps (89.7 in run 024). Capacitance and total resistance being alike, the difference must lie in the shape of the routed tree, which was not examined further. The ECO stage saw the pins (65 over its 288 ps target), but it mends a net of several loads only by a larger driver, and ``BUFx24`` is the largest. Run 024 had the same net and passed with 0.284 ns at worst.

Project checks
--------------

``11 passed, 2 failed``. The view check passed at every corner, so commit bf49547 closes the clock-to-output miss of run 024 (``obs_out`` and ``lane_data`` behind ``BUFx2``). The lane edge margin check (at 46557e4, before commit de49387) failed at SS (|d| 182.4 and 215.1 ps) and at TT (153.3 ps at the falling synchronizer), and passed at FF. Clocks, layout, scan, four-state and every bad input passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
   * - mean insertion at SS, ``lclk`` / ``dclk`` / ``aclk`` / ``wclk``
     - 341.6 / 340.8 / 338.2 / 340.5 ps
   * - skew at SS
     - 63.7 / 42.4 / 25.1 / 9.5 ps
   * - spread of ``lclk``, ``dclk``, ``aclk`` at SS / TT / FF
     - 3.4 / 7.9 / 11.7 ps
   * - worst setup at SS, worst hold
     - +2.7 ps, +3.9 ps
