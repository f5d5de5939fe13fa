Run 042: lane start taps judged against the ECO stage's aim, at the clock stage and at global route
===================================================================================================

The trials ran the clock, repair and global route stages by hand at four threads in a clone whose build folder held run 038's ``7_dpl.odb``. Four threads give other results than eight, so the figures are close to, not equal to, what a whole run gives; run 038's own figures at the same stages are beside them. Offsets d are those of the lane edge check's formula; the clock stage's figures include the expected shift of the ECO stage's aim, the probe's (``scripts/probe_lane_edge.tcl`` on ``10_groute.odb``, placement estimate, no derate) do not.

The change
----------

Run 041 found that the ECO stage's aim moves d by about +30 ps after the clock stage has chosen the lane start taps, because it pads ``dclk`` and not ``lclk``. The clock stage now adds lclk's mean insertion less dclk's (+24.4 ps on this placement) to every offset that it judges. Three trials followed:

#. With that alone, the frame flop took the tap on ``clknet_1_0_0_dclk_mux`` (d -10.9 ps). That net's driver lay 150 um from the flop, and the tap's wire on it made the latest other ``dclk`` registers 21.5 ps later (372.1 ps against 350.6), so ``dclk``'s spread at global route went from 31.8 to 67.2 ps. The skew floor is now taken again with each tap in place, which rejects that tap; the frame flop then stays on its own leaf, at d +27.0 ps.
#. The flag flop, ``framer.lane_run_reg``, then takes pad buffers between its leaf and its clock pin: one ``BUFx2`` brings d to +6.3 ps, at 379.9 ps against the ``lclk`` registers' 335.7 to 378.0 ps. With a ceiling at the latest other register the buffer was refused by 1.9 ps; the ceiling is now the earliest other register plus 65 ps, as the taps' floor is the latest less 65 ps. In that trial the scan chain order made the flag flop a chain end: its ``QN`` then drove the ``scan_out`` buffer at the south edge (8.7 fF against 2.5), and the flag path kept only 19.5 ps of its 150 ps bound at global route, against 50.7 ps.
#. No chain ends on the flag flop now (``chain_end_excluded`` in the configuration).

Results of the third trial
--------------------------

.. list-table::
   :header-rows: 1

   * - SS, functional
     - run 038 (8 threads)
     - third trial (4 threads)
   * - clock stage: d, rising and falling synchronizer, after the expected aim
     - +27.0 and +14.6 ps (run 038 chose taps for +2.6 and -9.8 without the aim)
     - +6.3 and -6.1 ps
   * - global route: d, rising synchronizer, no aim (probe)
     - +5.3 ps
     - -16.2 ps
   * - global route: flag path to 150 ps, rising and falling first stage
     - +50.7 and +63.3 ps
     - +52.5 and +65.0 ps
   * - global route: frame path to 150 ps
     - +58.7 ps
     - +58.7 ps
   * - global route: spread of late arrivals, lclk / dclk / aclk / wclk
     - 47.7 / 31.8 / 23.8 / 52.8 ps
     - 47.7 / 31.8 / 23.8 / 52.8 ps
   * - global route: setup and hold at SS
     - +10.04 / +1.74 ps
     - +9.91 / +1.68 ps
   * - hold cells, repair and global route stages, functional + shift
     - 922 + 103, 758 + 93
     - 871 + 146, 807 + 85

The frame flop keeps its leaf; the flag flop's clock comes one pad buffer later, inside ``lclk``'s spread, and the falling first stage takes the tap on ``clknet_0_g_lane[0].fifo.read_clk`` as in run 038. If the aim moves d as in run 041 (+30.4 ps), the rising synchronizer's d centres near +14 ps on the final routes, against +37.1 ps in run 038. The extracted routes, the ECO stage and the lane edge margin check at every corner are left to the whole run (run 043).
