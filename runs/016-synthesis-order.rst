Runs 015c and 016: a build from an empty folder, and synthesis that repeats
===========================================================================

Run 015c: a fresh clone from an empty build folder
--------------------------------------------------

Run 015c was a fresh clone of commit 1fdcb38, built with ``make eco`` from an empty build folder in an empty environment (``env -i`` with a new ``HOME``), at eight threads, beside run 015. It was to show whether the committed files rebuild run 013's databases, which runs 014 and 015 took up at the patch stage.

They did not. The netlist that its synthesis wrote differed from run 013's (the diff of the two files ran to 25,772 lines), with the same statistics (47,141 cells, 1,925 buffers, the same area) but other net names::

   <   wire \encoder.u12706 ;
   ...
   <     .D(\encoder.u12744 ),
   ---
   >     .D(\encoder.u1289 ),

and every database after it differed. Two more synthesis runs by hand from the same checkout, one in the normal environment and one in an empty one, wrote two more netlists, again with 47,141 cells and other names. The placement and repair that followed in run 015c gave other figures than run 013 on the same inputs (functional repair after the clock tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015c
   * - hold buffers, functional mode
     - 2,068
     - 1,554
   * - hold buffers, shift mode
     - 963
     - 1,068
   * - setup after repair (placement parasitics)
     - +10.74 ps
     - +13.04 ps
   * - setup and hold, functional global route
     - +10.00 ps, +5.06 ps
     - +9.84 ps, +5.01 ps

Run 015c was stopped after the functional global route, when the cause had been found.

Cause and fix
-------------

The synthesis script was cut into its steps, and each step's design written as RTLIL in two runs side by side. The designs were equal after elaboration and after the generic passes (``synth -noabc``, ``opt -purge``), and differed from the first ``splitnets`` on. ``write_rtlil`` sorts what it writes, so the designs were equal in content but held their wires and cells in another order, and ``splitnets`` names the new wires, and ABC numbers its cells, in that order. Running with address randomization off (``setarch -R``) and with ``read_slang --threads 1`` did not make two runs agree. Two runs that read back a flattened design from RTLIL, without the flow's kept hierarchy, and mapped it agreed. The step that first holds the design in another order was not found.

Commit f60a1a1 sorts the design (``sort``) after the generic passes and again before ABC. Three synthesis runs with it (two by hand, one in run 016) wrote the same netlist byte for byte. The netlist is not run 013's: 45,801 cells against 47,141, 1,762 buffers against 1,925, 12,822.7 um2 against 12,945.8 um2 of synthesized area, with the same 11,676 registers and 16 SRAMs.

Run 016: the flow with the sorted synthesis, from an empty build folder
-----------------------------------------------------------------------

Run 016 is ``make gds`` on a worktree of commit f60a1a1 with an empty build folder, in an empty environment, at eight threads. A second fresh clone of the same commit (run 016r), also from an empty build folder, built synthesis through the repair stage; every stage's output was the same file byte for byte as run 016's (``1_synth.v`` and the databases from floorplan to ``9_repair.odb``). Global route and the stages after it were not built twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (unsorted synthesis)
     - Run 016 (sorted synthesis)
   * - synthesized cells
     - 47,141
     - 45,801
   * - hold buffers at repair, functional and shift mode
     - 2,068 and 963
     - 1,405 and 909
   * - functional setup after repair (placement parasitics)
     - +10.74 ps
     - +20.94 ps
   * - functional global route: setup, hold, overflow, wire
     - +10.00 ps, +5.06 ps, 0, 782,198 um
     - +10.22 ps, +5.16 ps, 0, 775,031 um
   * - detailed route: violations by iteration
     - 19,476, 3,245, 2,105, 45, 2, 1, 1, 0
     - 18,538, 3,208, 2,182, 39, 4, 4, 0
   * - ECO stage, functional session on the routed database: endpoints under target
     - 763 setup under 5 ps (worst -83.68 ps), 3,187 hold under 15 ps
     - 13 setup under 5 ps (worst -9.02 ps), 3,536 hold under 15 ps

The functional ECO session added 853 port buffers, 3,536 delay cells and 49 tie cells, swapped 13 cells to SLVT for setup and took out no hold buffer; the shift session added 96 delay cells and routes the whole block again.

Stage times of run 016, at eight threads and beside run 015: synthesis to fill 45 minutes, detailed route 1 h 44 min, the ECO stage's functional session 4 minutes.

The shift session's full route ended at no violation (18,661, 2,988, 2,256, 21, 4, 4, 0 by iteration), and its own reading of shift mode after the route had no failing endpoint (worst hold +1.08 ps). The ECO stage took 1 h 45 min. The flow's timing report (``flow/timing_report.tcl``, functional mode, run by hand on a scratch folder) on the ECO database::

   func  SS setup worst    -18.8 ps  failing endpoints    10  total      -77.9 ps
   func  SS hold worst     27.1 ps  failing endpoints     0  total        0.0 ps
   func  TT setup worst     91.0 ps  failing endpoints     0  total        0.0 ps
   func  TT hold worst     10.1 ps  failing endpoints     0  total        0.0 ps
   func  FF setup worst    138.2 ps  failing endpoints     0  total        0.0 ps
   func  FF hold worst      1.1 ps  failing endpoints     0  total        0.0 ps
   func  slew: 9 pins over the limit (reports/final_slew_func.txt)

Run 013's ECO database (the same file as run 012b's) stood at -19.1 ps of setup at SS before its touch-up, and 15 pins over the slew limit before its patch stage. The patch stage's judging sessions on run 016's ECO database wrote 46 edits (39 nets split and 6 drivers resized for slew, one hold endpoint under 3 ps).

Run 016 was then continued on ``main`` at commit a35b985, whose flow files equal those of commit f60a1a1, with ``SIGNOFF_RECORD=1 make signoff``; ``make`` kept the stages up to the ECO stage, whose inputs had not changed.

- Patch stage: the judging sessions took 7 minutes and the route 47 minutes, with no DRT-1231 stop (runs 012d to 015 each had one). Violations by iteration: 1,367, 35, 10, 0. Run 015's patch route had left 26.
- Cleaning stage: the patch route's report was empty, so no net was routed again; the stage took about a minute.
- Touch-up, GDS and netlist: written 5 minutes after the cleaning stage; the views took about 16 minutes more.

The machine was shut down while ``signoff run`` was running on run 016's database, and the build folder was lost with it. No sign-off figure, timing report or picture of run 016's final database was read. Run 017 builds the same flow again from an empty build folder (``017-clean-checkout.rst``).

CI (``bash .ci/run`` on a fresh clone of commit e1bfc95, in an empty environment) passed, ``7 passed, 0 failed``; its flow part builds the sorted synthesis through scan stitching and runs ``signoff run --early`` on it.
