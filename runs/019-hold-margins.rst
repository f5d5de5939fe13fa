Run 019: hold on global routes against extraction, and the hold buffer on the worst setup path
==============================================================================================

Run 019 is ``make route`` from an empty build folder on ``main`` at commit 797aadd, whose flow files equal run 017's (commit a35b985), at eight threads on the machine that replaced run 017's. It repeats run 017 through detailed routing: the same netlist and the same router counts (18,538, 3,208, 2,182, 39, 4, 4, 0 violations by iteration), in 21 minutes to the fill stage and 43 minutes of detailed routing. Its databases served three measurements for the flow's next version. No ECO stage of the committed flow was run on it.

Global-route estimate against extraction
----------------------------------------

``scripts/compare_hold.tcl`` wrote the hold slack of every endpoint under 60 ps, over the three corners, once on a global route of ``10_groute.odb`` and once on the extraction of ``12_route.odb``, in functional and shift mode. The difference is the global-route slack less the extracted one, for endpoints on both lists:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints compared
     - Within 15 ps on global routes
     - Difference, 90th / 95th / 99th percentile, largest (ps)
     - Losing more than 5 / 8 / 10 / 12 ps
     - Under 0 ps extracted
   * - functional
     - 20,374
     - 1,326
     - 7.6 / 8.7 / 10.3 / 12.0
     - 286 / 104 / 20 / 1
     - 30
   * - shift
     - 20,751
     - 1,561
     - 7.4 / 8.8 / 10.4 / 15.5
     - 252 / 115 / 27 / 5
     - 48

The global-route stage repaired hold to 5 ps, and 30 functional and 48 shift endpoints ended under 0 ps on the extracted routes, with 157 and 186 under 3 ps. The next flow repairs to 10 ps on the final global routes, the 99th percentile of the difference near the target, so that about 20 to 30 endpoints a mode are left for the ECO stage. The ECO stage of runs 011 to 017 judged hold against 15 ps because it routed the whole block again, and that target, not the routed database, made its 3,536 delay cells in run 017.

The hold buffer on the worst setup path
---------------------------------------

Run 017's worst setup path at SS (``samples.hold_data[41]_reg`` on ``dclk`` to ``samples.entry[553]_reg`` on ``lclk``, +3.1 ps) passes ``hold12595``, an ``HB4xp67`` of 154 ps at SS. In run 019 the buffer is absent from both repair databases and from ``10_groute_func.odb`` and present in ``10_groute.odb``, so the global-route stage's shift session put it in. On run 019's extracted routes, with the buffer taken out in memory, the six endpoints behind it read these hold slacks:

- shift mode: +3.3 to +4.7 ps at FF, for the D pins of ``samples.entry[297]``, ``[1321]``, ``[809]`` and ``[41]``;
- functional mode: +8.5 to +26.1 ps at FF, and +168.6 ps of setup at SS for ``entry[553]`` where it read -0.2 ps with the buffer in.

In shift mode every register runs on ``sclk``, and the D paths stay timed, which also stands for the capture cycles. The ``dclk`` tree reaches ``hold_data[41]`` through the clock mux, eight ``BUFx2`` pads and four ``BUFx12f`` levels (206 ps at FF), the ``lclk`` tree reaches ``entry[297]`` through two delay buffers and a clock gate (244 ps at FF), so the capture clock is 38 ps later at FF, while in functional mode at SS the launch leaf is 81 ps later. The shift session judged the path on global-route estimates with a 5 ps target and never saw the functional setup slack, so it bought 3 to 5 ps of shift-mode hold with 154 ps of functional setup.

The fix in the next flow has two parts. The repair stage after the trees judges on global routes instead of the placement model, and every functional session writes the endpoints within 40 ps of a setup failure at SS, whose nets the shift session after it keeps out of hold repair. Their hold is left to the ECO stage, whose shift session takes a delay cell at such an endpoint only where the functional setup, read in the functional session, stays above its 10 ps floor.

The new ECO stage on run 019's routed database
----------------------------------------------

The single ECO stage of the next flow (``flow/eco.tcl``, sessions aim, judge func, judge shift, apply and clean) was tried on a copy of run 019's ``12_route.odb``, outside make. That database has no port buffers and no split tie nets, which the committed flow adds only in its own ECO stage, so the trial shows the edits and the route of the touched nets, not a closed block.

- Aim, on extracted routes at SS::

     eco aim: lclk   337.5 ps before, 0 pads and 0 flavour swaps,  337.5 ps after
     eco aim: dclk   342.5 ps before, 0 pads and 1 flavour swaps,  339.1 ps after
     eco aim: aclk   345.1 ps before, 0 pads and 1 flavour swaps,  339.4 ps after
     eco aim: wclk   331.0 ps before, 1 pads and 2 flavour swaps,  340.3 ps after

- Judging: functional mode had 8 setup endpoints under 2 ps and 30 hold endpoints under 0 ps (157 under 3 ps); shift mode, after the functional edits, 12 under 0 ps (31 under 3 ps). The two sessions wrote 249 edits, among them 8 flavour swaps for setup, 188 delay cells and 42 nets split for slew (most of them ``scan_out`` nets, which the committed flow leaves to its ECO stage).
- Apply: ``eco apply: 249 edits, 237 cells placed, 398 nets routed again``. The detailed router still walked the whole block in its first passes. It stopped once with DRT-1231 (``Pin encoder.remainder\[4\]_reg/SE does not have access point``, on a net that no edit touched), which the retry handles by routing that net again, and ended at 18 violations by iteration 1,550, 36, then after the restart 1,592, 65, 38 and 18 in every later pass. The session took 40 minutes against about 100 for the committed flow's full route.
