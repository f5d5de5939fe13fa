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
