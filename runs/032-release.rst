Run 032: release 1.0, ``make signoff`` whole at ddba610 and ``signoff run --release``
=====================================================================================

Run 032 is ``SIGNOFF_RECORD=1 make signoff`` from an empty build folder on a fresh clone of commit ddba610 (release 1.0), at eight threads, started at 13:25 UTC and not moved. For its first half it shared the machine with the trials of runs 031 and 033 and with CI.

Commit ddba610 is 50f5832 with the pending scan-enable slew row removed, so every stage had run 029's inputs. The databases equal run 029's: the same detailed route (20,742, 3,390, 2,475, 64, 5, 3, 0 violations by iteration, written at 14:35), the same 75 ECO edits, and the same sign-off figures.

ECO stage
---------

14:36 to 15:29 UTC. ``eco apply: 75 edits, 69 cells placed, 124 nets routed again``; the apply route stopped once with ``DRT-1231`` at a scan-enable pin and routed again, then stayed at 90 violations for most of its passes; the cleaning session took the wires off the 88 nets that its report named and routed them again (485, 40, 15, 2, 2, 0).

Sign-off
--------

::

   figures: bench_power_from_ns=230 bench_power_to_ns=1657 bench_lclk_per_group=89 bench_latency_lclk=102 synth_cells=46514 die_area_um2=33035 core_area_um2=31388 cell_area_um2=9323.9 wire_length_um=6.8252e+05 power_mw=160.7 period_ns=0.88889 setup_slack_ns=0.006137 hold_slack_ns=0.006085 timed_endpoints=50024 exceptions=26 excepted_endpoints=760 max_delays_ns=4.15
   SIGNOFF PASS jtx_link: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Electrical: no pin over the limits in either mode (worst slew 0.2975 ns at SS, 0.2934 ns at FF, against 0.32). IR: 2.2727% on ``VDD``, 2.1687% on ``VSS``, against 2.5%. Clock slew at TT 50.62 ps against 60. DRC: 0 violations of the judged rules (43,610 markers in the rules that stock blocks break too, not judged). LVS, routing, crossings, gate-level simulation and the rest pass. Worst paths are in ``032-worst-paths.txt``: functional setup +6.1 ps at SS (``samples.hold_data[180]_reg`` on ``dclk`` to ``samples.entry[436]_reg`` on ``lclk``), functional and shift hold +6.1 ps at FF (from ``pingpong.capture[23]_reg``), shift hold +6.3 ps at SS (port ``axi_wdata[24]``).

The run ended at 16:16 UTC, 2 h 52 min after the start, of which the ECO stage took 53 minutes.

Release
-------

``signoff run signoff/jtx_link.toml --release --out build/signoff/release`` on run 032's build folder, from a checkout of ddba610 that has the locked limits beside it, 15:57 to 16:14 UTC::

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and nothing left unrun. Lock compared the project's limits with the locked ones and passed; record compared the run's figures with ``runs/signoff.csv`` as ddba610 holds it (run 024's figures) within 2%. No ``[[fault]]`` or ``[[rebuilt]]`` entry is listed, so those checks had nothing to judge.

Project checks
--------------

``12 passed, 1 failed``. The view check failed run 027's item alone::

   FAIL SS lanes clock-to-output wclk: 240 ports, 480 arcs, worst difference -3.2708 ps at lane_data[13] rise (output nets 0.50 to 1.56 fF without the load, early arrival 20.6 to 27.8 ps before the late one)

It stands in the release's ``signoff/pending``. Clocks (SS means 341.6, 339.2, 340.4 and 340.7 ps; skew 64.2, 59.8, 24.5 and 43.4 ps; spread 2.4, 7.2 and 11.7 ps at SS, TT and FF), layout (hold-fix 1.91% of cell area, SLVT 20.7% of 54,048 cells, utilization 48.1%), scan, four-state, the lane edge margin (|d| at most 75.2 and 93.2 ps at SS against 150) and the bad input of every check passed.

CI, ``bash .ci/run`` with an empty HOME on a fresh clone of ddba610: 7 passed, 0 failed.
