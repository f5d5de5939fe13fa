Run 017: ``make signoff`` from an empty build folder
====================================================

Run 017 is ``SIGNOFF_RECORD=1 make signoff`` on ``main`` at commit a35b985, with an empty build folder, at eight threads, on a machine that replaced the one of runs 015 and 016. It is the whole sign-off run from a clean checkout: every stage from synthesis to GDS, the views, ``signoff run`` whole and the project's own checks with their bad inputs, in one go. Its flow files equal those of commit f60a1a1, so its stages repeat run 016's, whose stages after the repair stage were not built twice before.

It started at 09:17 UTC. This record is written as the run goes; a stage not named below had not ended when it was last written.

Synthesis to the ECO stage
--------------------------

Every figure that the logs give for these stages equals run 016's:

- synthesis: 45,801 cells (``synth_stat.txt``);
- repair: 1,405 functional and 909 shift hold buffers;
- functional global route: no overflow, 775,031 um of wire;
- detailed route: violations by iteration 18,538, 3,208, 2,182, 39, 4, 4, 0;
- ECO stage, functional session: 13 setup endpoints under 5 ps (worst -9.02 ps) and 3,536 hold endpoints under 15 ps before; 853 port buffers, 13 cells swapped to SLVT, 3,536 delay cells and 49 tie cells added;
- ECO stage, shift session's full route: 18,661 and 2,988 violations after its first two iterations, as in run 016.

The databases of run 016 were lost with its machine, so the files were not compared byte for byte; the figures above are the comparison.

Stage times: synthesis to fill 42 minutes (09:15 to 09:57), detailed route 1 h 19 min (to 11:16), the ECO stage's functional session 5 minutes (to 11:21). The test command (``bash .ci/run`` on a fresh clone of commit a35b985, in an empty environment) ran beside the first stages and passed, ``7 passed, 0 failed``.

ECO stage to sign-off
---------------------

- ECO stage, shift session's full route: violations by iteration 18,661, 2,988, 2,256, 21, 4, 4, 0, as in run 016.
- Patch stage: no DRT-1231 stop; violations by iteration 1,367, 35, 10, 0, as in run 016; its router report (``reports/patch_drc.rpt``) is empty, and the cleaning stage wrote "0 signal nets named in the patch route's report lose their wires".
- Touch-up, GDS and netlist written at 13:35, the views by 13:42, ``signoff run`` and the project's checks ended at 14:29: 5 h 14 min for the whole ``make signoff``.

``signoff run`` (``build/signoff/jtx_link``)::

   SIGNOFF PASS jtx_link: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.003122 hold_slack_ns=0.003741 timed_endpoints=49822 ... cell_area_um2=9423.6 wire_length_um=6.904e+05 power_mw=160.22

The DRC deck ran on 68 of the die's 338 windows, and 44,786 markers in 16 rules that stock blocks break too were not judged (the command's own notes). The project's checks: ``9 passed, 0 failed``.

``make timing-report`` on the final database (``flow/timing_report.tcl``)::

   func  SS setup worst      3.1 ps  failing endpoints     0  total        0.0 ps
   func  SS hold worst     21.8 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst    103.1 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     14.0 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    154.4 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      3.9 ps  failing endpoints     0  total        0.0 ps
   func  slew: 0 pins over the limit (reports/final_slew_func.txt)
   shift SS hold worst     29.5 ps  failing endpoints     0  total        0.0 ps
   shift TT hold worst     14.0 ps  failing endpoints     0  total        0.0 ps
   shift FF hold worst      3.9 ps  failing endpoints     0  total        0.0 ps
   shift slew: 0 pins over the limit (reports/final_slew_shift.txt)

``scripts/check_layout.tcl``::

   instances 161579, of which 57015 standard cells without fill, decap and taps
   hold-fix cells 6063, 463.3 of 9423.6 um2, 4.92% of standard-cell area
   SLVT cells 11002 of 57015, 19.3%
   die 257.040 x 128.520 um, 2.000 times as wide as tall
   utilization 48.4% (cells, taps and macros over the core)

``scripts/check_clocks.tcl`` at SS::

   SS lclk  registers  9078, insertion mean  336.5 ps,  302.7 to  373.4, skew  70.7 ps, SRAMs  349.1 to  371.3 ps
   SS dclk  registers  1583, insertion mean  337.9 ps,  329.3 to  348.6, skew  19.2 ps
   SS aclk  registers   741, insertion mean  344.5 ps,  334.4 to  357.0, skew  22.6 ps
   SS wclk  registers   274, insertion mean  332.5 ps,  325.8 to  342.1, skew  16.3 ps
   SS lclk, dclk and aclk mean insertions lie within 8.0 ps

Against run 015 (unsorted synthesis): 57,015 standard cells against 59,408, hold-fix share 4.92% against 6.05%, setup +3.1 ps against +4.0 ps, sign-off hold +3.7 ps against +2.5 ps. Worst paths: ``017-worst-paths.txt``; layout picture: ``layout.png``.
