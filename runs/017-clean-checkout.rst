Run 017: ``make signoff`` from an empty build folder
====================================================

Run 017 is ``SIGNOFF_RECORD=1 make signoff`` on ``main`` at commit a35b985, with an empty build folder, at eight threads, on a machine that replaced the one of runs 015 and 016. It is the whole sign-off run from a clean checkout: every stage from synthesis to GDS, the views, ``signoff run`` whole and the project's own checks with their bad inputs, in one go. Its flow files equal those of commit f60a1a1, so its stages repeat run 016's, whose stages after the repair stage were not built twice before.

It started at 09:17 UTC. This record is written as the run goes; a stage not named below had not ended when it was last written.
