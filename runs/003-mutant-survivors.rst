Run 003: better tests for the surviving mutants
===============================================

Run 002 left six survivors. The bench gained three checks, all in existing runs so that the count stays at eleven:

- the ``sysref`` run writes all ones to an unlisted address and ``0xFFFFFFFB`` to ``STATUS`` while ``sysref_error`` is set, and requires the bit to stay set;
- the ``patterns`` run writes every lane's test word in three passes (a value that differs per lane, its complement, zero), reads each back, and checks it on its lane for at least 30 words;
- the ``patterns`` run ends with a short part in test mode: with ``sclk`` stopped nothing moves, with ``sclk`` running a read is answered and the lanes and ``obs_out`` advance, and a reset pin acts on its domain within one ``sclk`` cycle.

Each new check was seen to fail on the mutant it was written for, rebuilt with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - First failure printed
   * - 2, ``status_write`` inverted
     - ``sysref``
     - STATUS after a write of ones to 0x024: read 0x2, expected 0x6
   * - 9, test-mode arm of the ``aclk`` reset synchronizer
     - ``patterns``
     - read of ID on sclk gives rvalid 0
   * - 10, select of the ``wclk`` clock mux
     - ``patterns``
     - lanes change in test mode while sclk is stopped
   * - 14, ``holding[239]`` stuck at 1
     - ``patterns``
     - lane 5 sends 0x8f3cf06996 where its test word 0x0f3cf06996 is due
   * - 100, low byte of a test word never written
     - ``patterns``
     - test word read back: read 0xa569f000 from 0x118, expected 0xa569f00f

``signoff run signoff/jtx_link.toml --only lock,design,bench,coverage,mutants`` then passed with 30 of 30 mutants caught over all modules and 19 of 20 in control logic, line coverage 100% (507 of 507) and branch coverage 100% (161 of 161), in 2.55 s of simulation for all runs.

Mutant 107 survives and has no effect at the ports. It removes the ``lclk`` reset term from the clock-gate enable of one sample FIFO entry. The entries hold data without a reset, so the term only makes the entry load during an ``lclk`` reset. During and after that reset the mapper moves its read pointer to the write count and skips every entry written before, and an entry is read again only after a new write has loaded it through its normal enable. The value that the mutant leaves in the entry is therefore never used. The sign-off tool left this mutant undecided rather than proving it, and no test can catch it.

The overflow clear cannot be exercised at six lanes, because no legal or illegal input rate fills the sample FIFO. It is checked only at four lanes.
