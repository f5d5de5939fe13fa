Run 038: the head with the lane start cluster and the setup guard, whole
=======================================================================

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of 8d6e61c with an empty build folder at eight threads, from 23:48 to 02:12 UTC (2 h 24 min). 8d6e61c holds the lane start cluster (c4da949), the setup guard for every hold repair (61f9235), the output port buffers, the ECO stage's shared inverter nets and the lane start skew guard, and an empty ``signoff/pending``. CI passed on 8d6e61c (``7 passed, 0 failed``).

Verdict
-------

``SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: slack``, on one endpoint::

   setup/func/SS fail -0.000163 ns (at least 0), samples.hold_data[250]_reg/QN to samples.entry[762]_reg/D; 1 of 24201 endpoints miss

The project's checks passed 12 of 13, sign-off being the one that failed: clocks, layout, scan, four-state, views and the lane edge margin passed, and so did the bad input of each.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 032 (release 1.0)
     - run 030
     - run 038
   * - frame path, slack to 150 ps at SS
     - +19.4 ps
     - -0.11 ps
     - +56.7 ps
   * - flag path, rising and falling first stages
     -
     -
     - +50.4 and +62.8 ps
   * - lane edge, largest abs(d) at SS, TT, FF
     - 75.2 / 93.2 ps at SS
     - 89.6 / 106.3 ps at SS
     - 104.9, 78.3, 64.2 ps (45.1 ps in hand at SS)
   * - ``dclk`` skew at SS
     - 59.8 ps
     - 82.5 ps
     - 25.3 ps
   * - skew ``lclk``, ``aclk``, ``wclk`` at SS
     - 64.2, 24.5, 43.4 ps
     -
     - 46.9, 23.7, 44.9 ps
   * - insertion means at SS
     - 341.6, 339.2, 340.4, 340.7 ps
     -
     - 334.4, 341.5, 338.5, 338.7 ps
   * - spread SS / TT / FF
     - 2.4 / 7.2 / 11.7 ps
     -
     - 7.1 / 9.7 / 14.5 ps
   * - worst slew
     - 0.2975 ns
     - 0.342 ns
     - 0.2984 ns
   * - view check, worst output difference at SS
     - -3.27 ps (fail)
     - -1.96 ps
     - -1.95 ps
   * - setup at SS, hold
     - +6.1, +6.1 ps
     - -0.11, +0.3 ps
     - -0.16, +5.2 ps
   * - hold-fix share, SLVT share, cells
     - 1.91%, 20.7%, 54,048
     -
     - 2.05%, 19.6%, 54,306
   * - IR drop, power
     - 2.27%, 160.7 mW
     -
     - 2.27%, 160.9 mW

The lane start offset read d from -30.5 to +104.9 ps at SS for the rising first stage, wider to the positive side than the clock stage's centre of +2.6 ps suggested; at 104.9 ps it keeps 45.1 ps of the 150 ps bound, more than the 30 ps asked for.

The miss
--------

The path passes two ``HB4xp67`` hold cells. ``hold10828`` was put in by the repair stage's functional session on the launching register's net, for the sibling endpoints that need it (``entry[250]`` and ``entry[506]`` keep 42 ps of hold at FF with it). ``hold12066`` was put in by the global route stage's functional session before ``entry[762]``, ``entry[1018]`` and ``entry[1274]``; on the final routes they read 78 to 85 ps of hold at FF in both modes with it, about 40 ps without it, so it was not needed there. The ECO stage then moved ``dclk``, the launching clock, 22.6 ps later (two pads and three flavour swaps, 313.5 to 336.1 ps) while ``lclk`` stayed at 334.4 ps, and the path's last 0.16 ps went. Its judge had read the endpoint above its 6 ps setup target, so it swapped nothing on this path. The setup guard of run 037 worked as meant on the launching nets it covered, but a cell right before an endpoint is left to the repair's own setup check on global routes, before the trees are aimed.

ECO stage
---------

29.5 minutes (run 034: 43). ``eco apply: 50 edits, 40 cells placed, 77 nets routed again``. The apply route stopped once with DRT-1231 at ``pingpong.g_half[0].g_row[3].held[91]_reg/SE`` (``net10420``, touched by no edit) and started again; a probe of the apply placement found no new or resized cell within 3 um of that flop, as in run 034. The second attempt went 321, 23, 7, 0, and the cleaning session had nothing to route.

``signoff run signoff/jtx_link.toml --release`` on this build, from a checkout of 8d6e61c beside the locked limits, gave ``SIGNOFF FAIL jtx_link (not signed off): 29 passed; failed: slack`` (44 of 45 slack items), with the lock compared and passed. No release was made from it.
