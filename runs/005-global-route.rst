Run 005: global route congestion over the SRAM rows
====================================================

Global routing of run 004's ``9_repair.odb`` did not converge. It was stopped in its extra iterations, and no congestion report was written::

    [INFO GRT-0004] Blockages: 46885
    [INFO GRT-0019] Found 1081 clock nets.
    M6         Horizontal     718149        486831          32.21%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 14/50

The settings then were a flat adjustment of 0.25 on M2 to M7, every clock net on M5 and M6 only, and a rule of double width and double spacing on all of them. We ran the same database and settings with ``-allow_congestion`` and three extra iterations in a scratch session (54 s) to get the report, then varied one group of settings at a time, always with the same database. The scratch scripts are not part of the flow.

Cause
-----

Every overflow was horizontal, and nearly all of it lay over SRAM columns 1 and 2 (x = 64 to 95 um) along the full height of both rows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              612283        223667           36.53%             4 /  0 / 3034
    M4              643436        225332           35.02%             5 /  1 / 5478
    M6              486831        272524           55.98%             4 /  1 / 1439
    Total          3772120       1278731           33.90%            17 /  7 / 10139

Over an SRAM, M6 is the only horizontal layer, because the macro blocks M1 to M4. There it had six tracks a cell after the flat 25% and the straps, and the 512 obs nets from stage to stage take one track each across the whole die. The clock nets were held to the same two layers at three tracks a wire. The nets that spilled over the rows are the encoder's parity logic and its buffered fan-out, which placement put in the corridor and the first channels (x = 50 to 143 um) rather than west of the field. The remaining cut across the corridor at x = 70 and 88 um is what the extra iterations could not clear.

With the double-width rule on the 427 clock nets that drive no register (the trunks), the router dropped the rule one net at a time and restarted its iterations each time (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_encoder.clk_regs``, 17 nets in four minutes), so that variant was stopped.

Variants
--------

.. list-table:: Same database, three or five extra iterations with ``-allow_congestion``
   :header-rows: 1

   * - Clock rule and layers
     - Adjustment M2, M3, M4, M5, M6, M7
     - Overflow
   * - double width, M5-M6
     - 0.25 on every layer
     - 10,139 after 3
   * - default, M2-M7
     - 0.30, 0.25, 0.20, 0.15, 0.05, 0.05
     - 2,281 after 3
   * - default, M2-M7
     - 0.20, 0.20, 0.10, 0.10, 0, 0
     - 45 after 5
   * - default, M2-M7
     - 0.15, 0.15, 0.05, 0.05, 0, 0
     - 32 after 5
   * - default, M2-M7
     - 0.10, 0.15, 0, 0.05, 0, 0
     - 14 after 5
   * - default, M2-M7
     - 0.05, 0.10, 0, 0, 0, 0
     - 7 after 5

The third row, run again with all 50 extra iterations allowed, converged to no overflow after about 17 extra iterations (5 min 49 s, M6 at 40.5% and M2 at 34.8%). We took it. It lowers the adjustments least of the settings that came near zero, and it is the only one run to the end. M6 and M7 carry few pins, so their adjustment only has to cover the straps, which the router already counts as blockages.

Fix
---

- Clock nets route at the default width on M4 to M7 (``min_clock_layer`` up to the top signal layer) in the global route, detailed route and ECO stages. A first full run let them down to M2, and on the global routes ``lclk`` then reached 493.5 ps at its latest register and ``dclk`` averaged 389.3 ps, against 379.7 and 337.5 ps on the placement model.
- The adjustment is set per layer (``route_layer_adjustments``), in the global route and the ECO stage alike.
- Timing is repaired once more on the global routes, because detours made some of the encoder's nets three times their Steiner length (``_05055_``: 12.1 fF of wire at placement, 36.1 fF routed). The changed nets are then routed again incrementally.

Result in ``build/flow`` (``make route``, global route stage, 11 min 42 s with the repair)::

    Total          4482604       1222217           27.27%             0 /  0 /  0
    worst slack max -310.30      (before repair, SS, global-route parasitics)
    worst slack min -81.32
    worst slack max -49.69       (after repair and the incremental route)
    worst slack min 0.67
    tns max -554.87

After the repair, ``scripts/check_layout.tcl`` on ``10_groute.odb`` counts 7,663 hold-fix cells, 782.0 of 9,643.1 um2 (8.11%), above the 8% limit. On the global routes the trees are slower and wider than on the placement model: ``lclk`` 363.1 ps (321.4 to 450.1), ``dclk`` 378.4 ps (307.2 to 432.9), ``aclk`` 347.6 ps (334.4 to 413.7) and ``wclk`` 351.8 ps (346.6 to 360.7) at SS. Much of that delay sits in single leaf nets, for example 135.6 ps through ``clkbuf_leaf_15_dclk_mux`` into 17.9 fF.

Not done
--------

- The encoder's placement in the corridor is the root of the local congestion and was not changed. Moving it west, as the floorplan intends, or padding its cells would relieve M2 and M4 in the corridor.
- The obs stages are placed at the die's edges, not in the west and east thirds.
- The heat maps were read from the congestion reports, and no picture of the heat map was kept.
