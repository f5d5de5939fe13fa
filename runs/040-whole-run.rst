Run 040: release 1.1, whole
===========================

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of bf6b618 with an empty build folder at eight threads, from 03:19 to 05:34 UTC (2 h 15 min). bf6b618 is run 038's commit (8d6e61c) with the ECO stage's delay cell sizing (447104e, tried on run 038's routed database as run 039) and an empty ``signoff/pending``. Every stage up to the global route gave the same results as run 038 (the same 758 hold buffers and +10.04 ps at global route), and the ECO stage then gave what run 039 gave.

Verdict
-------

``SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. The project's checks passed 13 of 13: sign-off, clocks, layout, scan, four-state, views and the lane edge margin, and the bad input of each failed as it should.

``signoff run signoff/jtx_link.toml --release`` on this build, from a checkout of bf6b618 with the locked limits in place, is recorded in ``040-release.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 032 (release 1.0)
     - run 038
     - run 040 (release 1.1)
   * - setup at SS, hold
     - +6.1, +6.1 ps
     - -0.16, +5.2 ps
     - +11.3, +5.0 ps (hold: shift, SS)
   * - worst setup path at SS
     - ``samples.entry[436]_reg`` through ``hold11958``
     - ``samples.entry[762]_reg`` through two hold cells
     - ``mapper.read_pointer[1]_reg`` to ``mapper.raw[30]_reg``, inside ``lclk``, no hold cell
   * - worst ``dclk`` to ``lclk`` crossing at SS
     - +6.1 ps
     - -0.16 ps
     - +14.1 ps (``samples.hold_data[147]_reg`` to ``samples.entry[659]_reg``)
   * - frame path; flag path, rising and falling first stages, slack to 150 ps at SS
     - +19.4 ps
     - +56.7; +50.4 and +62.8 ps
     - +56.7; +50.4 and +62.8 ps
   * - lane edge, largest abs(d) at SS, TT, FF
     - 75.2 / 93.2 ps at SS
     - 104.9, 78.3, 64.2 ps
     - 104.9, 78.3, 64.2 ps (45.1 ps in hand at SS)
   * - insertion means at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``
     - 341.6, 339.2, 340.4, 340.7 ps
     - 334.4, 341.5, 338.5, 338.7 ps
     - 334.4, 341.5, 338.5, 338.7 ps
   * - skew at SS; spread SS / TT / FF
     - 64.2, 59.8, 24.5, 43.4 ps; 2.4 / 7.2 / 11.7 ps
     - 46.9, 25.3, 23.7, 44.9 ps; 7.1 / 9.7 / 14.5 ps
     - the same as run 038
   * - worst slew; clock slew at TT
     - 0.2975 ns; 50.6 ps
     - 0.2984 ns; 50.5 ps
     - 0.2984 ns; 50.5 ps
   * - view check, worst output difference at SS
     - -3.27 ps (fail)
     - -1.95 ps
     - -1.95 ps
   * - hold-fix share, SLVT share, cells
     - 1.91%, 20.7%, 54,048
     - 2.05%, 19.6%, 54,306
     - 2.04%, 19.6%, 54,306
   * - IR drop, power
     - 2.27%, 160.7 mW
     - 2.27%, 160.9 mW
     - 2.27%, 160.9 mW

ECO stage
---------

28.6 minutes. ``eco apply: 90 edits, 80 cells placed, 153 nets routed again``; the functional judge sized 40 sample buffer delay cells down on paths under 20 ps of setup, among them the two on run 038's worst path (``hold10828`` to ``HB2xp67``, ``hold12066`` to ``HB1xp67``). The apply route stopped once with DRT-1231 at ``pingpong.g_half[0].g_row[3].held[91]_reg/SE`` (``net10420``, touched by no edit), as in runs 038 and 039, and went 353, 22, 7, 0 on the second attempt; the cleaning session had nothing to route. The detailed route stage took 42 minutes.

The picture (``040-layout.png``), the worst paths (``040-worst-paths.txt``) and ``signoff.csv`` come from this run.
