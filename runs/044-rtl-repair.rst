Run 044, part 1: RTL repair of the write channel, the lane start edge and two reset crossings
============================================================================================

Directed simulation of the ports and a reading of the reset crossings found four defects in the RTL of releases 1.0 and 1.1. Commit 0d9ee15 mends them, together with a fifth place of the same kind, and run 044 lays the result out from an empty build folder (``044-whole-run.rst``). Each defect has a test that fails on the RTL before 0d9ee15 and passes on it.

Defects and fixes
-----------------

AXI writes with the address and data handshakes in different cycles
   ``axi_awready`` and ``axi_wready`` were high together while idle, but the write was taken only when ``axi_awvalid`` and ``axi_wvalid`` were high in the same cycle. A handshake on one channel alone completed on the bus and was never recorded, so the write was lost and ``axi_bvalid`` never rose (AMBA AXI protocol specification, sections A3.2.1 and A3.3.1). The slave now holds each channel's handshake, with that channel's ready low, until the other arrives, and takes the write in the cycle that completes the pair.

Lane start edge lost while one of ``lclk``, ``dclk`` and ``aclk`` runs at every instant
   The ``dclk`` and ``aclk`` copies reloaded only from the ``lclk`` copy. With ``lclk`` in reset, a ``dclk`` or ``aclk`` reset emptied its copy although the other one still held the edge, and the detector decided again. A cleared copy now reloads from any other copy that holds a choice.

Stale detector result after a short reset of all three domains
   A frame that stops leaves one three-sample window that counts as valid and reads as the rising edge, and the ``lclk`` side took the result still on its way from before its reset in its first cycle out of reset. A window now counts only when the last five samples repeat with the frame's period of three, and after an ``lclk`` reset a result counts only once valid has been seen low. The reset freezes the ``lclk`` toggle for at least four cycles, which always breaks the frame's pattern, so valid always falls.

``aclk`` reset putting reset values in force
   The pending copy loaded its reset values at the first ``aclk`` edge of the reset, while the single ``lclk`` flop that blocks the take could see the reset one cycle later, or resolve the edge the other way, so a pending commit was taken with reset values. The request and the pending copy now take the reset two ``aclk`` cycles after it is first seen, and the ``lclk`` side takes it through a two-flop synchronizer. The reset pin reaches every endpoint within one ``aclk`` period, so the synchronizer's second stage is set at least one ``lclk`` cycle before the pending copy changes. The late reset ends with the reset itself, so a commit written just after the release is kept.

``dclk`` reset and the sample FIFO's write pointer
   The same structure stood in the sample buffer: a ``dclk`` reset cleared the write pointer at once, while the ``lclk`` flop that flushes the mapper could see the reset later, so the mapper could take stale entries as new beats. The write pointer now takes the reset two ``dclk`` cycles late, and the ``lclk`` side takes it through a synchronizer. No test shows this race, since the bench has no delays; the margin rests on the same argument as for ``aclk``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - RTL before 0d9ee15
     - 0d9ee15
   * - AXI write with split handshakes
     - bench run ``registers``: address then data and data then address, 2, 5 and 7 cycles apart, back to back, with ``axi_bready`` low, and random payload while a valid is low
     - BENCH FAIL, 8 errors (``no write response within 16 aclk cycles of the second handshake``)
     - BENCH PASS
   * - edge kept through overlapping resets
     - bench run ``reset_wclk``: rising edge forced at P = 0.86, then the three reset orders of the defect
     - BENCH FAIL, 12 errors (``STATUS.lane_edge is 2, expected 1``; lane delay 2536 ps after a restart, 3424 ps before)
     - BENCH PASS
   * - stale result after a short reset
     - bench run ``reset_lclk``: ten resets of all three domains, 3 to 10 cycles wide, at P = 0.045
     - BENCH FAIL, 3 errors (``STATUS.lane_edge is 1, expected 2`` in rounds 0, 2 and 4)
     - BENCH PASS
   * - ``aclk`` reset race
     - ``make check-regs-reset``: the register unit alone in Icarus, ``lclk`` skewed -400 to +400 ps from ``aclk``, the reset swept in 25 ps steps over three ``aclk`` periods, 11,610 trials
     - 144 trials failed, each with every setting at its reset value
     - 0 failed; ``make check-regs-reset-fault`` fails as it must on ``tests/cases/regs_reset_race.patch`` (1,159 trials)

``signoff run --only lock,design,bench,coverage,mutants`` on c8935b4 passed: 30 of 30 mutants caught in the main draw and 20 of 20 in control logic, 100% of lines and 99.5% of branches. A first draw on 0d9ee15 left mutant 105 (``write_take`` stuck at 1 in a byte's clock gate enable) alive, because the bench held the write payload steady while valid was low. The bench now drives random payload then, and catches it.

What these tests leave out
--------------------------

- The short-reset test catches the old fault in 3 of its 10 rounds at seed 1. Seeds 2 to 7 caught it in 2, 2, 1, 0, 1 and 3 rounds. At P = 0.045 both edges give the same lane delay in the bench, so that test reads ``STATUS.lane_edge`` alone.
- The register unit's check moves every ``lclk`` edge, not the reset alone. It cannot give the reset different arrivals at different ``lclk`` flops, and it models no metastability. It drives the internal reset directly and does not sweep the ``lclk`` reset.
- The reload within four ``aclk`` cycles is read seven cycles after the pin's release, so only a reload slower than that total would be seen.
- The split-write cases counted from idle still wait for both write readies in one cycle before they start.
