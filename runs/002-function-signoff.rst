Run 002: functional sign-off on the six-lane RTL
================================================

``signoff run signoff/jtx_link.toml --only lock,design,bench,coverage,mutants`` on the RTL and bench of commit 21d7aad (eleven bench runs, six lanes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 84 s
   figures: bench_power_from_ns=230 bench_power_to_ns=1657 bench_lclk_per_group=89 bench_latency_lclk=102

The bench measures one group per 89 ``lclk`` cycles and a worst first-sample latency of 102 cycles in the workload run (103 over all runs), against the model's 99 to 103 and the requirement's 156.

Six mutants survived while both bars passed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
   * - ``regs.status_write`` inverted
     - no run checked a sticky bit against a write to another address
   * - ``~rst_n`` stuck at 0 in ``aclk_reset_sync``
     - the test-mode arm of the reset synchronizer is never used by the bench
   * - ``test_mode`` stuck at 0 in the ``wclk`` clock mux
     - the bench never selects ``sclk``
   * - ``regs.holding[239]`` stuck at 1
     - no run sends the top bit of lane 5's test word
   * - ``axi_awaddr == ADDRESS`` stuck at 0 for the low byte of a test word
     - no run reads that byte back or sends it
   * - the reset term of a sample FIFO entry's clock-gate enable stuck at 0
     - the entries hold data without a reset, so the term has no effect at the ports

Each survivor gets a better test (run 003). Gate-level simulation and the layout checks were not part of this run.
