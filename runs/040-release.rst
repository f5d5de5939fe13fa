Run 040: release 1.1, ``signoff run --release`` on run 040's build
===================================================================

``signoff run signoff/jtx_link.toml --release --out build/signoff/release`` on run 040's build folder (``040-whole-run.rst``), from a worktree of bf6b618 that has the locked limits in ``signoff/`` and an empty ``signoff/pending``, 05:34 to 05:48 UTC::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is commit bf6b618. CI on a fresh clone of bf6b618 with an empty home (``bash .ci/run``) gave ``7 passed, 0 failed``.
