# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 015](runs/layout.png)

The picture is the final database of run 015, after the ECO, patch, cleaning and touch-up stages (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**Sign-off.** Run 015 gave `SIGNOFF PASS jtx_link: 29 passed` from `make signoff` at commit 8cc4ec2, and the project's checks in it passed, `9 passed, 0 failed`. In that commit a cleaning stage routes again, in a session of its own, the nets that the patch stage's route left with violations; it cleared all 26 of them, so the final database has no router violation. The stages before the patch stage were not run again in run 015: `make` kept run 013's databases, whose inputs had not changed. Those databases cannot be rebuilt from the committed files, because the synthesis did not repeat itself (see *Synthesis order* below). A whole `make signoff` from an empty build folder has not run in one go: at eight threads its stages take about 8 hours on this machine, by the stage times of runs 015 and 016. One item stays open in `signoff/pending`: the latency can step by one cycle after a reset at a marginal `wclk` phase (review case S1), for which no phase detector is built. The hand-off views were written from run 015's final database (one session a corner). See `runs/015-cleaning-stage.rst`.

**Synthesis order.** A fresh clone of commit 1fdcb38 built from an empty build folder (run 015c) wrote a netlist with the same 47,141 cells as run 013's but other net names, and its placement and repair came out differently (1,554 functional hold buffers against 2,068). Two more synthesis runs wrote two more netlists. The synthesis script now sorts the design after the generic passes and before ABC (commit f60a1a1, merged in e5a7fdc), and two fresh clones of that commit wrote the same netlist and the same databases byte for byte from synthesis through the repair stage. The sorted netlist is a new one (45,801 cells), and the final database, views and figures in this README are still those of run 015, made from run 013's unsorted synthesis; the current flow has not yet been taken to GDS. Run 016, the current flow from an empty build folder, reached the end of the ECO stage with no router violation, -18.8 ps of functional setup at SS (10 endpoints) and +1.1 ps of hold at FF before its patch stage and touch-up; run 015's database stood at -19.1 ps at the same point. See `runs/016-synthesis-order.rst`.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's and run 012's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 015's figures come from its whole `signoff run` (`make signoff` at commit 8cc4ec2; `runs/signoff.csv` holds its recorded figures), from `flow/timing_report.tcl`, and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on its final database. They equal run 014's: the cleaning stage changed only the wires of 17 nets.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 47,141 synthesized; 59,408 standard cells in the final database, without fill, decap and taps | 015 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 015 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 015 |
| Setup at SS | slack not negative | +4.0 ps (sign-off and flow); +82.2 ps at TT, +126.4 ps at FF | 015 |
| Hold at SS, TT, FF, functional mode | slack not negative | +8.5, +12.5, +3.2 ps (flow); sign-off's worst over both modes and all corners +2.5 ps | 015 |
| Hold at SS, TT, FF, shift mode | slack not negative | +25.5, +19.0, +3.2 ps (flow) | 015 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode (sign-off's electrical group passes) | 015 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 331.9, `dclk` 341.1, `aclk` 338.0, `wclk` 331.6 ps | 015 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 69.8, 31.2, 24.5, 10.8 ps at SS; spread 9.2 ps at SS, 4.9 at TT, 6.8 at FF; clock slew within sign-off's limit (clocks group passes) | 015 |
| Hold-fix cells | at most 8% of cell area | 6.05% (7,288 cells, 583.2 of 9,647.3 um2) | 015 |
| SLVT share | at most 28% of instances | 18.6% (11,021 of 59,408) | 015 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 49.1% | 015 |
| Static IR drop | 3% per rail, SRAM at 4 mW | 2.23% (15.6 mV) on the worse rail, with twice the M7 straps | 015 |
| Routing | signals on M1 to M7, no violation | M2 to M7, 695,824 um; sign-off's routing, LVS and DRC pass (DRC deck on 68 of 338 windows); no router violation after the cleaning stage | 015 |
| Power | reported | 160.2 mW on the workload (typical-only SRAM model) | 015 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates and builds each domain to 340 ps plus the offset to the extracted routes measured on the run before (run 011: 7 to 46 ps). The offsets held to within 10 ps in run 012, but a change to the tree moves them, and `lclk` and `wclk` ended less than 2 ps inside the window on runs 012, 013 and 014 (331.9 and 331.6 ps in runs 013 and 014).
- Up to run 011 the flow's "extracted" timing was the placement estimate: the timer kept the estimate when `extract_parasitics` ran in the same session. Since run 012 the flow reads the extraction back from SPEF, with the cuts' resistance, and matched sign-off to 0.01 ps on run 011's final database.
- The ECO stage routes the whole block again (about 100 minutes), because two ways of routing only the touched nets failed (run 011), and keeping the clock nets' wires through that route failed too (run 013a: the functional session's extraction had dropped the router's patches, and 104 clock nets broke the router's connectivity check). The new routes move the slack and slew that the stage judged on the old ones, so the stage keeps a 15 ps hold target and pays for it in delay cells, and the patch stage (since run 013) mends what is left.
- The patch stage's detailed route walks the whole block in its first two passes (about 18 minutes each), and in runs 012d, 013, 014 and 015 it stopped once with DRT-1231 on a net that no edit touched and started again (1 h 41 min for the stage in run 015). Its route leaves violations (26 in runs 014 and 015) that more routes in the same session do not clear; the cleaning stage routes their nets again in a new session (53 minutes in run 015), which cleared all 26 in runs 014s and 015. Why the new session succeeds where the same session does not was not found. The DRC deck ran on 68 of the die's 338 windows.
- The long nets that the patch stage splits (two-pin nets of up to 190 um between repair buffers and the east edge's output buffers, and scan-out drivers up to 310 um from their ports) come from placement; the ECO stage does not split them before its full route, which would let that route handle them.
- The flavour touch-up swaps 18 cells to SLVT for setup after the patch stage (runs 013, 014 and 015); it cannot slow a path whose only logic cell is already of the slowest flavour.
- The synthesis repeats only because the script sorts the design twice; the step that holds it in another order from run to run was not found (run 015c). Runs 016 and 016r compared their databases through the repair stage only; the stages after it were not built twice on the sorted netlist.
- The flow buffers the ports and splits tie fanout only in the ECO stage.
- `STATUS.overflow` cannot be reached at six lanes; it is tested at four lanes only (run 003).
- The lane FIFOs have no slip detection, and the lane start can move the latency by one cycle at a marginal `wclk` phase (review case S1).
- The SRAM model has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- Mutant 107 survives: it changes only the value that an entry of the sample FIFO takes during an `lclk` reset, which is never read (run 003).

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check and is the only measure of sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick for the layout picture, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command, which runs `make ci` (about 10 minutes) |
| `make ci` | model self-test and its bad input, `signoff run --only lock,design,bench,coverage,mutants` (coverage and mutants in every CI run), the flow through scan stitching with the floorplan check and its bad input, `signoff run --early` on the stitched database, the four-state check and its bad input |
| `make place`, `make route`, `make eco`, `make patch`, `make clean-route`, `make final`, `make gds`, `make views` | the flow to each stage in `build/flow`; `eco` is the ECO stage, `patch` the patch stage after it, `clean-route` the cleaning route of the patch route's leftovers and `final` the flavour touch-up |
| `make timing-report` | extracted timing of the final database, one session a mode, each corner a scene |
| `make signoff` | every stage, the views, `signoff run` whole and the project's own checks with their bad inputs (about 8 hours from an empty build folder at eight threads, by the stage times of runs 015 and 016) |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/interface.rst`: ports, lane format, registers, commit rules, resets and exact pipeline timing
- `doc/plan.rst`: structure, clocking, latency budget, scan, floorplan, and the final core, die and utilization
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: hand-off views and what chip integration must observe
- `runs/`: the table of runs, a record of each run that decided something, the layout picture and worst-path excerpts
