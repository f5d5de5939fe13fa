Run 018: review case S1 on the bench
=====================================

The lane start (``lane_run``, a level on ``lclk``) reaches every lane FIFO reader through one synchronizer on ``wclk``. When the ``wclk`` edges fall within a few ps of the ``lclk`` edges, the first stage can take the rising level at one ``wclk`` edge or the next, and it can decide differently at each restart. The lane delay from the framer register to ``lane_data``, and with it the latency, then moves by one cycle from one reset to the next. The interface specification requires the same sequence of latencies after every reset for a fixed source offset and ``wclk`` phase (section "Pipeline timing"). Review case S1 and ``latency_phase_step`` in ``signoff/pending`` list this as open.

New bench run
-------------

``+test=latency_phase +wphase=0 +jitter=3 +seed=2`` puts every ``wclk`` edge 1 to 3 ps before or after its ``lclk`` edge. The offset of each edge is drawn from the run's seed by the bench's own generator, so the run repeats exactly, and no draw is 0, so the simulator's event order never decides. The test makes ten resets. Each one resets ``lclk`` alone, and each odd one then resets ``wclk`` alone 16 cycles after the ``lclk`` release, for 12 cycles, so the lane FIFOs restart from either side as the reset table of the specification describes. The source starts 30 ``dclk`` cycles before a ``sysref`` edge at the same PLL phase in every round, and the edge comes 7 cycles closer to the release in each round (112 down to 49 cycles). The test compares the latency of groups 1 to 5 after each reset with that after reset 0 and fails on any difference. The receiver also fails a restart whose lane delay differs from the first one.

``signoff run signoff/jtx_link.toml --only bench --out /var/cache/jtx/s1/bench`` at commit 0da4a5d with the new run uncommitted (RTL as frozen)::

   FAIL  bench        17 of 18 items passed, 30 s
           fail run/test=latency_phase,wphase=0,jitter=3,seed=2: BENCH FAIL at 912964 ps: lane delay 3552 ps after a restart, 2664 ps before, ...
   SIGNOFF FAIL jtx_link (not signed off): 0 passed; failed: bench; ...

The run's log::

   reset 0 (lclk), sysref 112 cycles after the lclk release, lane delay 2664 ps, latency by group: 102 101 101 102 101
   BENCH FAIL at 912964 ps: lane delay 3552 ps after a restart, 2664 ps before
   reset 1 (lclk, then wclk), sysref 105 cycles after the lclk release, lane delay 3552 ps, latency by group: 103 102 102 103 102
   BENCH FAIL at 1394260 ps: reset 1: latency differs from the first reset's (lane delay 3552 ps, 2664 ps after reset 0)
   ...
   BENCH FAIL: 8 errors in test latency_phase

Figures of each reset
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains, in order
     - ``sysref`` after the ``lclk`` release (cycles)
     - Lane delay (ps)
     - Latency of groups 1 to 5 (``lclk``)
     - Result
   * - 0
     - ``lclk``
     - 112
     - 2664
     - 102 101 101 102 101
     - reference
   * - 1
     - ``lclk``, then ``wclk``
     - 105
     - 3552
     - 103 102 102 103 102
     - fail
   * - 2
     - ``lclk``
     - 98
     - 2664
     - 102 101 101 102 101
     - pass
   * - 3
     - ``lclk``, then ``wclk``
     - 91
     - 2664
     - 102 101 101 102 101
     - pass
   * - 4
     - ``lclk``
     - 84
     - 2664
     - 102 101 101 102 101
     - pass
   * - 5
     - ``lclk``, then ``wclk``
     - 77
     - 3552
     - 103 102 102 103 102
     - fail
   * - 6
     - ``lclk``
     - 70
     - 2664
     - 102 101 101 102 101
     - pass
   * - 7
     - ``lclk``, then ``wclk``
     - 63
     - 3552
     - 103 102 102 103 102
     - fail
   * - 8
     - ``lclk``
     - 56
     - 2664
     - 102 101 101 102 101
     - pass
   * - 9
     - ``lclk``, then ``wclk``
     - 49
     - 3552
     - 103 102 102 103 102
     - fail

The lane delay takes two values one ``wclk`` period apart (3 and 4 cycles), and every latency moves with it. All of them stay under the limit of 156 cycles.

What was run
------------

The other eleven runs pass, and their logs equal those of the same bench before the change, line for line apart from the simulator's run times (``--out /var/cache/jtx/s1/base``). The twelve runs take 2.9 s of simulation (2.3 s for the eleven), and the bench check took 30 s with its build. The new test was also run by hand from the bench's own build, and passes on the frozen RTL where the phase is not marginal: ``+wphase=300``, ``+wphase=444`` and ``+wphase=880`` with ``+jitter=3 +seed=2``, and ``+wphase=0`` without jitter. Seeds 1 and 3 at ``+wphase=0 +jitter=3`` fail as seed 2 does, in 3 and 2 of the nine rounds.

Not run: gate-level simulation, coverage and mutants. The new run fails on the frozen RTL, so CI's bench check fails, and the mutant check, which needs every run to pass with no mutant on, cannot pass until the fix is in. Both need a row in ``signoff/pending`` beside ``latency_phase_step``. No RTL was changed, and the run is the pass criterion of the fix.
