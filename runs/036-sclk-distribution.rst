Run 036: sclk measured per domain, and a balanced sclk distribution tried at the clock stage
==========================================================================================

Shift-mode clock arrival at SS was read on run 034's databases (the whole run of 73e3800): the mean over every register clock pin of a domain, ICG and SRAM pins left out, split into the ``sclk`` pin to the mux's B1 pin, the mux arc and the mux output to the registers. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Database, estimate
     - ``lclk``
     - ``dclk``
     - ``aclk``
     - ``wclk``
   * - clock stage, placement
     - 409.7 (72 / 49 / 288)
     - 381.5 (98 / 36 / 247)
     - 398.1 (85 / 35 / 278)
     - 546.6 (187 / 25 / 334)
   * - clock stage, global route
     - 416.1 (71 / 49 / 296)
     - 373.0 (83 / 36 / 254)
     - 394.1 (74 / 35 / 285)
     - 551.1 (180 / 25 / 346)
   * - global route stage
     - 390.2
     - 391.3
     - 411.4
     - 514.7
   * - routed, extracted
     - 354.1 (34 / 42 / 278)
     - 350.2 (87 / 25 / 238)
     - 377.1 (82 / 24 / 272)
     - 463.2 (117 / 24 / 322)

On the extracted routes ``wclk`` lags the other domains by 86 to 113 ps (run 022 read about 180 ps on an older floorplan). Two parts make it up. The ``wclk`` mux sits at the east edge beside its own pin, about 180 um from the ``sclk`` pin, and the placement and repair stages buffer that branch as a plain signal, since the functional constraints define no ``sclk``. And every tree is built to the same insertion from its own pin: ``wclk``'s pin is about 35 ps from its mux output against 62 to 112 ps for the others, so its tree behind the mux is the longest.

The trial
---------

A clock-stage procedure rebuilt the ``sclk`` net: one root buffer at the pin, a drive buffer beside each mux with repeaters on the long branches, and ``BUFx2`` pads per branch so that each domain's lead (shift mean less functional mean) is equal, judged on the placement estimate corrected by one global route. Its nets were marked clock and left untouched by the later repairs. It ran on run 034's ``8_cts.odb`` at four threads, followed by the repair and global route stages in both modes. The functional trees did not change beyond noise (means and skew at the clock stage on global routes 374.8/67.1, 356.9/55.6, 346.5/22.8 and 380.0/72.2 ps, against 374.3/64.8, 357.6/55.6, 346.8/23.0 and 380.1/72.2).

.. list-table::
   :header-rows: 1

   * - Stage, estimate
     - shift means l / d / a / w, trial
     - spread, trial
     - spread, run 034
   * - clock stage, placement
     - 495.1 / 470.2 / 464.7 / 489.8
     - 30.4
     - 165
   * - clock stage, global route
     - 507.9 / 480.0 / 476.2 / 504.3
     - 31.7
     - 178
   * - global route stage
     - 510.7 / 484.3 / 475.9 / 510.7
     - 34.8
     - 124.5

Hold without the shift constraints' two false paths (a copy of the shift SDC), worst at SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Pins, database
     - run 034
     - trial
   * - lane start first stages, global route stage
     - -133.1 / -86.2 / -61.6
     - -11.4 / -3.0 / -1.2
   * - lane FIFO read registers, global route stage
     - -121.6 / -82.6 / -56.3
     - +0.1 / +0.3 / +3.6
   * - lane start first stages, routed and extracted
     - -110.9 / -74.0 / -56.8
     - not routed

Why it was not kept
-------------------

The spread stayed near 31 to 35 ps, just over the 30 ps aim, because the shift spread follows the functional one. The larger cost was hold elsewhere. The shift constraints time every port and the chains from the mean ``sclk`` arrival, and the lead of ``wclk`` had been covering the ``lane_data`` outputs; with the domains together, shift-mode hold repair asked for 558 buffers at the repair stage (run 034: 103) and 269 at the global route stage (45). 349 of the repair stage's shift hold misses at FF were the sample buffer's ``dclk`` to ``lclk`` paths (``lclk``'s lead about 18.5 ps over ``dclk``'s), and their hold cells took functional setup at SS on the global routes from +4.2 to -23.0 ps, 300 ``samples.entry`` endpoints failing through one to three ``HB4xp67``. A variant with ``dclk`` and ``aclk`` 20 ps later moved the misses to 481 ``obs_in`` and 114 ``smp_data`` inputs at SS and 232 ``lane_data`` outputs at FF (907 in all). A balance would need per-corner leads weighed against the shift port budgets, which was not attempted.

The shift constraints therefore keep their two hold exceptions and the integration notes keep the capture mask; their comments now cite these figures. No trial reached detailed routing, and the insertion split was read at SS only.
