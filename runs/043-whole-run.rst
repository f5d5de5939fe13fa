Run 043: the lane start taps against the ECO stage's aim, whole
===============================================================

``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of e0f776b with an empty build folder at eight threads, from 05:17 to 07:57 UTC (2 h 40 min; for its first 30 minutes it shared the machine with the end of run 040 and its release judge). e0f776b is release 1.1 (bf6b618) with the clock stage's lane start change of run 042 and records. Its clock, repair and global route stages gave the same figures as run 042's four-thread trial (871 and 146 hold buffers at the repair stage, +9.91 ps at global route).

Verdict
-------

``SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``. The project's checks passed 13 of 13. ``signoff run signoff/jtx_link.toml --release`` on this build, from a worktree of e0f776b with the locked limits and an empty ``signoff/pending``, 07:55 to 08:05 UTC, gave ``SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the lock compared. CI on a fresh clone of e0f776b with an empty home gave ``7 passed, 0 failed``. No release was named from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 040 (release 1.1)
     - run 043
   * - lane edge, largest abs(d) at SS, TT, FF
     - 104.9, 78.3, 64.2 ps
     - 86.6, 65.1, 54.4 ps (63.4 ps in hand at SS)
   * - d at SS, rising first stage; falling first stage
     - -30.5 to +104.9 ps; -51.0 to +103.4 ps
     - -52.4 to +86.3 ps; -74.3 to +86.6 ps
   * - the same without the common-path credit, largest abs(d) at SS
     - 155.2 ps (over the 150 ps bound)
     - 137.0 ps (rising), 126.2 ps (falling)
   * - frame path; flag path, rising and falling first stages, slack to 150 ps at SS
     - +56.7; +50.4 and +62.8 ps
     - +58.5; +54.0 and +66.3 ps
   * - setup at SS; hold
     - +11.3 ps; +5.0 ps (shift, SS)
     - +14.8 ps; +1.6 ps (shift, SS, ``obs_in[27]`` to ``obs_west.q[27]_reg``)
   * - worst setup path at SS
     - ``mapper.read_pointer[1]_reg`` to ``mapper.raw[30]_reg``, no hold cell
     - ``samples.hold_data[146]_reg`` to ``samples.entry[914]_reg`` through ``hold11081`` and ``hold12338`` (``HB4xp67``)
   * - insertion means at SS, ``lclk``, ``dclk``, ``aclk``, ``wclk``
     - 334.4, 341.5, 338.5, 338.7 ps
     - 334.2, 342.1, 339.0, 339.5 ps
   * - skew at SS; spread SS / TT / FF
     - 46.9, 25.3, 23.7, 44.9 ps; 7.1 / 9.7 / 14.5 ps
     - 51.6, 27.6, 23.8, 44.8 ps; 7.9 / 10.4 / 15.5 ps
   * - worst slew; view check, worst clock-to-output difference at SS
     - 0.2984 ns; -1.95 ps
     - 0.2988 ns; -1.99 ps
   * - hold-fix share, SLVT share, cells
     - 2.04%, 19.6%, 54,306
     - 2.07%, 19.4%, 54,321
   * - IR drop, power
     - 2.27%, 160.9 mW
     - 2.27%, 160.9 mW

The offset centred at +17 ps (rising) and +6 ps (falling) on the final routes, against +37 and +26 ps in run 040. Run 042 expected about +14 ps for the rising first stage.

Weakness found
--------------

The worst setup path passes two hold cells that its endpoints do not need on the final routes. A probe session a corner on the final database and sign-off's SPEF read the worst hold slack of any path through each cell:

.. list-table::
   :header-rows: 1

   * - cell
     - delay, FF
     - worst hold behind it, FF func / FF shift / SS shift
   * - ``hold11081``
     - 35.8 ps
     - +46.1 / +45.0 / +101.8 ps (``samples.entry[146]_reg``)
   * - ``hold12338``
     - 45.9 ps
     - +80.9 / +79.9 / +188.9 ps (``samples.entry[1170]_reg``, ``entry[1426]``)

The ECO stage's judge sizes delay cells only on paths under 20 ps of setup at its own reading, and it logs no path that it left; it sized 41 cells in this run but not these two. TT was not read.

ECO stage
---------

48 minutes. ``eco apply: 96 edits, 74 cells placed, 147 nets routed again``. The apply route stopped once with DRT-1231 at ``regs.pending_copy[107]_reg/SE`` (``net10534``, a scan-enable net) and started again, then stayed at 166 violations from its fifth pass to its last (622, 188, 177, 166, ...). The cleaning session took the wires off the 126 nets that its report named and routed them again (957, 28, 4, 1, 1, 0). The detailed route stage took 46 minutes.

The picture (``043-layout.png``) and the worst paths (``043-worst-paths.txt``) come from this run; ``signoff.csv`` keeps release 1.1's figures.
