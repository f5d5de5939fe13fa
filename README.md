# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 014](runs/layout.png)

The picture is the final database of run 014, after the ECO, patch and touch-up stages (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**Sign-off.** Run 014 gave `SIGNOFF PASS jtx_link: 29 passed` (flow at commit eafac65 from `make`, the patch stage onward; sign-off at commit e78773d). Its patch stage keeps each buffered output port on its net, so the netlist faults of run 013 at the scan-out ports are gone: structure, equivalence, the frozen comparison and the RTL comparison pass, and so does the project's scan shift check on all 16 chains. The project's layout, clock, scan and four-state checks pass and fail on their bad inputs. One item stays open in `signoff/pending`: the latency can step by one cycle after a reset at a marginal `wclk` phase (review case S1), for which no phase detector is built. The stages before the patch stage were not run again in run 014, because their inputs had not changed since run 013; a whole `make signoff` from an empty build folder has not run in one go. The patch stage's own route left 26 router violations (6 shorts, 20 cut spacing faults) that its in-session cleaning passes did not clear. Sign-off's routing, DRC and LVS groups passed with them in place, and they are not taken as clean. A cleaning route in a fresh session cleared them on a copy of the database (run 014s), which has not gone through sign-off. The hand-off views were written from run 014's final database (one session a corner). See `runs/014-patch-from-make.rst`.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's and run 012's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 014's figures come from its whole `signoff run` (flow at commit eafac65, from `make`, sign-off at e78773d; `runs/signoff.csv` holds its recorded figures), from `flow/timing_report.tcl`, and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on its final database.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 47,141 synthesized; 59,408 standard cells in the final database, without fill, decap and taps | 014 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 014 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 014 |
| Setup at SS | slack not negative | +4.0 ps (sign-off and flow); +82.2 ps at TT, +126.4 ps at FF | 014 |
| Hold at SS, TT, FF, functional mode | slack not negative | +8.5, +12.5, +3.2 ps (flow); sign-off's worst over both modes and all corners +2.5 ps | 014 |
| Hold at SS, TT, FF, shift mode | slack not negative | +25.5, +19.0, +3.2 ps (flow) | 014 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode (sign-off's electrical group passes) | 014 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 331.9, `dclk` 341.1, `aclk` 338.0, `wclk` 331.6 ps | 014 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 69.8, 31.2, 24.5, 10.8 ps at SS; spread 9.2 ps at SS, 4.9 at TT, 6.8 at FF; clock slew within sign-off's limit (clocks group passes) | 014 |
| Hold-fix cells | at most 8% of cell area | 6.05% (7,288 cells, 583.2 of 9,647.3 um2) | 014 |
| SLVT share | at most 28% of instances | 18.6% (11,021 of 59,408) | 014 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 49.1% | 014 |
| Static IR drop | 3% per rail, SRAM at 4 mW | 2.23% (15.6 mV) on the worse rail, with twice the M7 straps | 014 |
| Routing | signals on M1 to M7, no violation | M2 to M7, 695,824 um; sign-off's routing, LVS and DRC pass (DRC deck on 68 of 338 windows); the patch stage's route left 26 router violations (6 shorts, 20 cut spacing), not cleared | 014 |
| Power | reported | 160.2 mW on the workload (typical-only SRAM model) | 014 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates and builds each domain to 340 ps plus the offset to the extracted routes measured on the run before (run 011: 7 to 46 ps). The offsets held to within 10 ps in run 012, but a change to the tree moves them, and `lclk` and `wclk` ended less than 2 ps inside the window on runs 012, 013 and 014 (331.9 and 331.6 ps in runs 013 and 014).
- Up to run 011 the flow's "extracted" timing was the placement estimate: the timer kept the estimate when `extract_parasitics` ran in the same session. Since run 012 the flow reads the extraction back from SPEF, with the cuts' resistance, and matched sign-off to 0.01 ps on run 011's final database.
- The ECO stage routes the whole block again (about 100 minutes), because two ways of routing only the touched nets failed (run 011), and keeping the clock nets' wires through that route failed too (run 013a: the functional session's extraction had dropped the router's patches, and 104 clock nets broke the router's connectivity check). The new routes move the slack and slew that the stage judged on the old ones, so the stage keeps a 15 ps hold target and pays for it in delay cells, and the patch stage (since run 013) mends what is left.
- The patch stage's detailed route walks the whole block in its first two passes (about 18 minutes each), and in runs 012d, 013 and 014 it stopped once with DRT-1231 on a net that no edit touched and started again. Its first route left 26 router violations in run 014 (6 shorts, two of them against the supply nets, and 20 cut spacing faults). Its two cleaning passes, in the same session, each ended at the same 26, the second iteration for iteration like the first, and cost about 80 minutes of the stage's 3 h 6 min. A fresh-session cleaning route cleared all 26 on a copy (run 014s), but it is not yet a stage of the flow, so the final database keeps the 26 violations, which sign-off's routing, DRC and LVS groups did not report. The DRC deck ran on 68 of the die's 338 windows.
- The long nets that the patch stage splits (two-pin nets of up to 190 um between repair buffers and the east edge's output buffers, and scan-out drivers up to 310 um from their ports) come from placement; the ECO stage does not split them before its full route, which would let that route handle them.
- The flavour touch-up swaps 18 cells to SLVT for setup after the patch stage (runs 013 and 014); it cannot slow a path whose only logic cell is already of the slowest flavour.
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
| `make place`, `make route`, `make eco`, `make patch`, `make final`, `make gds`, `make views` | the flow to each stage in `build/flow`; `eco` is the ECO stage, `patch` the patch stage after it and `final` the flavour touch-up |
| `make timing-report` | extracted timing of the final database, one session a mode, each corner a scene |
| `make signoff` | every stage, the views, `signoff run` whole and the project's own checks with their bad inputs (hours) |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/interface.rst`: ports, lane format, registers, commit rules, resets and exact pipeline timing
- `doc/plan.rst`: structure, clocking, latency budget, scan, floorplan, and the final core, die and utilization
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: hand-off views and what chip integration must observe
- `runs/`: the table of runs, a record of each run that decided something, the layout picture and worst-path excerpts
