# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 017](runs/layout.png)

The picture is the final database of run 017, after the ECO, patch, cleaning and touch-up stages (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**Sign-off.** Run 017 is `make signoff` at commit a35b985 on a fresh checkout with an empty build folder, at eight threads: every stage from synthesis to GDS, the views, `signoff run` whole and the project's own checks, in one go of 5 h 14 min. It gave `SIGNOFF PASS jtx_link: 29 passed` (`runs/signoff.csv` holds its recorded figures) and `9 passed, 0 failed` for the project's checks. Its final database has no router violation: the patch stage's route ended at none, so the cleaning stage had no net to route. One item stays open in `signoff/pending`: the latency can step by one cycle after a reset at a marginal `wclk` phase (review case S1), for which no phase detector is built. The hand-off views were written from run 017's final database (one session a corner). See `runs/017-clean-checkout.rst`.

**Synthesis order.** Up to run 015 the synthesis did not repeat itself: fresh clones wrote netlists with other net names, and placement and repair came out differently (run 015c). The synthesis script sorts the design after the generic passes and before ABC since commit f60a1a1 (merged in e5a7fdc), and the sorted netlist has 45,801 cells. Runs 016 and 016r wrote the same files byte for byte through the repair stage, and run 017, on another machine, repeated every figure that run 016's logs give through the ECO stage (violations of each detailed-route iteration, buffer and delay-cell counts, wire length). See `runs/016-synthesis-order.rst`.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's and run 012's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 017's figures come from its whole `signoff run` (`make signoff` at commit a35b985; `runs/signoff.csv`), from `flow/timing_report.tcl` (`make timing-report`), and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on its final database. Worst paths: `runs/017-worst-paths.txt`.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 45,801 synthesized; 57,015 standard cells in the final database, without fill, decap and taps | 017 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 017 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 017 |
| Setup at SS | slack not negative | +3.1 ps (sign-off and flow); +103.1 ps at TT, +154.4 ps at FF | 017 |
| Hold at SS, TT, FF, functional mode | slack not negative | +21.8, +14.0, +3.9 ps (flow); sign-off's worst over both modes and all corners +3.7 ps | 017 |
| Hold at SS, TT, FF, shift mode | slack not negative | +29.5, +14.0, +3.9 ps (flow) | 017 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode (flow; sign-off's electrical group passes) | 017 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 336.5, `dclk` 337.9, `aclk` 344.5, `wclk` 332.5 ps | 017 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 70.7, 19.2, 22.6, 16.3 ps at SS; spread 8.0 ps at SS, 2.7 at TT, 6.3 at FF; clock slew within sign-off's limit (clocks group passes) | 017 |
| Hold-fix cells | at most 8% of cell area | 4.92% (6,063 cells, 463.3 of 9,423.6 um2) | 017 |
| SLVT share | at most 28% of instances | 19.3% (11,002 of 57,015) | 017 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 48.4% | 017 |
| Static IR drop | 3% per rail, SRAM at 4 mW | 2.28% (16.0 mV) on the worse rail, with twice the M7 straps | 017 |
| Routing | signals on M1 to M7, no violation | 690,404 um; sign-off's routing, LVS and DRC pass (DRC deck on 68 of 338 windows); no router violation after the patch stage's route | 017 |
| Power | reported | 160.2 mW on the workload (typical-only SRAM model) | 017 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates and builds each domain to 340 ps plus the offset to the extracted routes measured on the run before (run 011: 7 to 46 ps). The offsets held to within 10 ps in run 012, but a change to the tree moves them, and `lclk` and `wclk` ended less than 2 ps inside the window on runs 012, 013 and 014 (331.9 and 331.6 ps in runs 013 and 014); in run 017 `wclk` ended 2.5 ps inside it (332.5 ps).
- Up to run 011 the flow's "extracted" timing was the placement estimate: the timer kept the estimate when `extract_parasitics` ran in the same session. Since run 012 the flow reads the extraction back from SPEF, with the cuts' resistance, and matched sign-off to 0.01 ps on run 011's final database.
- The ECO stage routes the whole block again (about 100 minutes), because two ways of routing only the touched nets failed (run 011), and keeping the clock nets' wires through that route failed too (run 013a: the functional session's extraction had dropped the router's patches, and 104 clock nets broke the router's connectivity check). The new routes move the slack and slew that the stage judged on the old ones, so the stage keeps a 15 ps hold target and pays for it in delay cells, and the patch stage (since run 013) mends what is left.
- The patch stage's detailed route walks the whole block in its first two passes (about 18 minutes each), and in runs 012d, 013, 014 and 015 it stopped once with DRT-1231 on a net that no edit touched and started again (1 h 41 min for the stage in run 015); on the sorted netlist (runs 016 and 017) it did not stop, and its route ended at no violation. Its route left violations in runs 014 and 015 (26) that more routes in the same session do not clear; the cleaning stage routes their nets again in a new session (53 minutes in run 015), which cleared all 26 in runs 014s and 015. Why the new session succeeds where the same session does not was not found. The DRC deck ran on 68 of the die's 338 windows.
- The long nets that the patch stage splits (two-pin nets of up to 190 um between repair buffers and the east edge's output buffers, and scan-out drivers up to 310 um from their ports) come from placement; the ECO stage does not split them before its full route, which would let that route handle them.
- The flavour touch-up swaps 18 cells to SLVT for setup after the patch stage (runs 013, 014 and 015); it cannot slow a path whose only logic cell is already of the slowest flavour.
- The synthesis repeats only because the script sorts the design twice; the step that holds it in another order from run to run was not found (run 015c). Runs 016 and 016r compared their databases through the repair stage; after it, runs 016 and 017 were compared by their logs' figures only, because run 016's databases were lost with its machine.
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
| `make signoff` | every stage, the views, `signoff run` whole and the project's own checks with their bad inputs (5 h 14 min from an empty build folder at eight threads in run 017) |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/interface.rst`: ports, lane format, registers, commit rules, resets and exact pipeline timing
- `doc/plan.rst`: structure, clocking, latency budget, scan, floorplan, and the final core, die and utilization
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: hand-off views and what chip integration must observe
- `runs/`: the table of runs, a record of each run that decided something, the layout picture and worst-path excerpts
