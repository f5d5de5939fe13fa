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

The fix
-------

The design note of the fix was reviewed before any RTL was written (findings S1a to S1l in the design review). We kept the note's reference, the falling edges of ``dclk``, which lie a quarter ``lclk`` period from every ``lclk`` edge, and sample it on ``wclk`` as the lane start flag is sampled, so that the data delays of the two crossings subtract in the margin. We took the review's copies: the choice is held on ``lclk``, ``dclk`` and ``aclk``, joined by timed paths, and reaches ``wclk`` through one synchronizer that no reset touches. The new unit is ``jtx_lane_edge``:

- A frame flop on the falling edge of ``dclk`` is high from 0.75 to 2.25 ``lclk`` periods after each common edge. On ``wclk`` it passes a synchronizer, and two of three samples high means that the ``wclk`` edge lies within a quarter period of the ``lclk`` edge.
- The lane start flag is taken by two synchronizers, one with its first stage on the falling edge of ``wclk``, and the chosen one starts the readers. The select changes only after the flag has been low for eight ``lclk`` cycles, and the flag rises eight cycles after it.
- ``CONTROL.lane_edge`` forces an edge or asks for a new decision, and ``STATUS.lane_edge`` shows the ``aclk`` copy.

Two registers are on a falling edge: ``lane_edge_choice.frame_reg`` (``dclk``) and ``lane_run_falling_crossing.stage1_reg`` (``wclk``). The lane delay is now ``3 + P`` or ``2 + P`` ``lclk`` periods for a ``wclk`` phase ``P``, 2.75 to 3.75 over every phase, and the reference model follows it.

Two bench runs changed, and the run count stays at twelve. ``latency_phase`` now resets, round by round: ``lclk`` alone, ``lclk`` then ``wclk`` alone, ``lclk`` and ``wclk`` together and in both release orders, ``lclk`` then ``dclk`` alone, ``lclk`` with ``dclk`` and ``wclk``, ``lclk`` with ``aclk`` and ``wclk``, and every domain. ``latency`` moved from ``+wphase=700`` to ``+wphase=666 +jitter=3 +seed=1``, on the detector's threshold where the two edges differ by one cycle, and gained an eleventh round that resets every domain and restores the edge through ``CONTROL``. ``reset_wclk`` gained a forced edge, resets of ``lclk`` with ``aclk`` and with ``dclk`` that the kept edge must survive, a new decision and a commit of auto. Every ``STATUS`` read checks the field against the phase.

The run after it
----------------

``signoff run signoff/jtx_link.toml -j 3 --only lock,design,bench,coverage,mutants --out /var/cache/jtx/s1/ci``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        18 of 18 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 177 s
   SIGNOFF PARTIAL jtx_link (not signed off): 5 passed; ...

Coverage reached 601 of 601 lines and 201 of 202 branches (the branch not reached is the wait of a requested decision for the detector, which is always valid when the bench asks). Mutants: 30 of 30 caught over all modules and 20 of 20 in control logic. An earlier run of the same check left one survivor, ``'choice == RISING' stuck at 1`` in the ``dclk`` copy, which copies a cleared ``lclk`` copy. The resets of ``lclk`` with ``aclk`` and with ``dclk`` after a forced edge in ``reset_wclk`` were added for it, and the mutant then fails that run (``lane delay 2536 ps after a restart, 3424 ps before``).

The twelve runs take 3.2 s of simulation. The bench check took 73 s in that run, where coverage was built beside it. On its own (``--only bench -j 4 --out /var/cache/jtx/s1/benchonly``) it took 29 s with its build::

   PASS  bench        18 of 18 items passed, 29 s

.. list-table::
   :header-rows: 1

   * - Run
     - Reset rounds
     - Lane delay (ps)
     - Latency of groups 1 to 5 (``lclk``), every round
     - Result
   * - ``latency_phase +wphase=0 +jitter=3 +seed=2``, before the fix
     - 10
     - 2664 or 3552
     - 102 101 101 102 101 or 103 102 102 103 102
     - fail
   * - ``latency_phase +wphase=0 +jitter=3 +seed=2``, after the fix
     - 10
     - 2664
     - 102 101 101 102 101
     - pass
   * - ``latency +wphase=666 +jitter=3 +seed=1``, after the fix
     - 11
     - 2442
     - 102 101 101 102 101
     - pass

The ``latency`` run is seen to fail on a bad design: with the reload from the ``dclk`` and ``aclk`` copies removed, seeds 1, 2 and 3 fail it (``lane delay 3330 ps after a restart, 2442 ps before``). With seeds 1 to 6 on the fixed RTL the detector's first choice at 666 ps was the falling edge three times and the rising edge three times, and every run passed.

Gate level and what was not run
-------------------------------

``make synth BUILD=/var/cache/jtx/s1/flow`` with the flow as it stands in the working tree, which allows DFFLQN cells, mapped both falling-edge registers to DFFLQNx1 and gave 46,514 cells. ``signoff run signoff/jtx_link.toml -j 4 --only gatesim -D flow=/var/cache/jtx/s1/flow --out /var/cache/jtx/s1/gates`` ran all twelve runs on that netlist, and each passed from the three random starts and from all ones. The final netlist does not exist in that folder, so the check itself ends in an error::

   ERROR gatesim      12 of 13 items passed, 88 s
           error final/build: files.odb: there is no file /var/cache/jtx/s1/flow/final.odb

Not run: the place and route flow with the fix, the crossings, timing and equivalence checks, and a check of the detector's margin on a routed database (``lane_edge_margin`` in ``signoff/pending``). The 150 ps bounds on the lane start and frame crossings tighten the former bound of one period and are not yet met or measured by the flow. The scan stitching of the two falling-edge flops is the flow's.
