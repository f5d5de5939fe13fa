# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link after the ECO stage, run 012](runs/layout.png)

The picture is the final database of run 012, after the ECO stage (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**The design is not signed off.** Run 012 (flow at commit 5b9f95f, ECO stage at e393855) ran whole to a final database and a whole `signoff run`; run 012b took run 012's routed database through the ECO stage again with a fix (commit 1e42e3d) and the new flavour touch-up (commit 627293b), started by hand, and `signoff run` judged it whole too. Closed on run 012b: lock, specification and design, bench, RTL (frozen, see below), coverage and mutants, gate-level simulation, equivalence, structure, crossings, the ECO's frozen comparison, constraints, SDC and exceptions, placement, size, macros, grid, parasitics, corners, power, IR drop (VDD 2.23%, VSS 2.21%), clocks (clock slew 51.4 ps at TT in run 012), setup (+3.0 ps at SS) and the goals; the project's own checks all pass on run 012, the clock insertion windows at every corner among them, and the layout and clock checks pass on run 012b. Open: hold at FF (-0.75 ps on 1 endpoint, both modes) and signal slew on 15 pins. Run 012b's routing, DRC and LVS faults came from the touch-up writing its database after extraction, which drops the router's patches; with the touch-up in two sessions (run 012c, started by hand on run 012b's ECO database) `signoff run --only routing,drc,lvs,slack` passed routing, DRC and LVS, and the other checks were not run on that database. A whole `signoff run` from `make` with the touch-up in the flow has not been made. Every miss is listed in `signoff/pending` with its figure and cause. The hand-off views were not written from either final database.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's and run 012's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 012's figures come from the whole `signoff run` on its final database (after the ECO stage; flow at commit 5b9f95f, ECO stage at e393855) and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on it; run 012b's from the whole `signoff run` on its own final database. `runs/signoff.csv` holds run 012b's recorded figures.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 47,141 synthesized; 59,355 standard cells in the final database, without fill, decap and taps | 012 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 012 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 012 |
| Setup at SS | slack not negative | +3.0 ps after the flavour touch-up (run 012b); -19.1 ps on 20 endpoints before it (run 012); +72.6 ps at TT, +105.0 ps at FF | 012, 012b |
| Hold at SS, TT, FF, functional mode | slack not negative | +28.3, +10.7, -0.75 ps (1 endpoint at FF after the touch-up, `encoder.tail[9]` to `encoder.row_data[149]`; 2 before it) | 012, 012b |
| Hold at SS, TT, FF, shift mode | slack not negative | +30.4, +10.7, -0.75 ps (the same 2 endpoints at FF); output ports +7.9 ps at FF | 012 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 331.6, `dclk` 341.3, `aclk` 338.1, `wclk` 331.7 ps | 012 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 70.6, 31.4, 24.5, 10.8 ps; spread 9.6 ps at SS, 5.0 at TT, 6.9 at FF; clock slew 51.4 ps at TT (limit 60) | 012 |
| Hold-fix cells | at most 8% of cell area | 6.04% (7,273 cells, 582.2 of 9,642.5 um2) | 012 |
| SLVT share | at most 28% of instances | 18.5% | 012 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 49.1% | 012 |
| Static IR drop | 3% per rail, SRAM at 4 mW | VDD 2.23% (15.6 mV), VSS 2.21% (15.4 mV) with twice the M7 straps (run 012b); run 011: VSS 3.046% | 012b |
| Routing | signals on M1 to M7, no violation | M2 to M7, 695,744 um, 0 router violations; run 012: DRC clean in the 68 of 338 windows that the deck ran on, one VDD-to-VSS short at two hold buffers put back unflipped; run 012b: no short, but the router's patches lost by the touch-up (22,155 M2 minimum-area faults, 8 wires missing from the GDS) | 012, 012b |
| Power | reported | 160.3 mW on the workload (typical-only SRAM model) | 012 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates and builds each domain to 340 ps plus the offset to the extracted routes measured on the run before (run 011: 7 to 46 ps). The offsets held to within 10 ps in run 012, but a change to the tree moves them, and `lclk` and `wclk` ended less than 2 ps inside the window on run 012's routed database.
- Up to run 011 the flow's "extracted" timing was the placement estimate: the timer kept the estimate when `extract_parasitics` ran in the same session. Since run 012 the flow reads the extraction back from SPEF, with the cuts' resistance, and matched sign-off to 0.01 ps on run 011's final database.
- The flavour touch-up after the ECO stage (commit 627293b) took functional setup from -19.1 ps to +3.0 ps with 18 cells swapped to SLVT (run 012b), but wrote its database after extraction and lost the router's patches; its two-session form (the commit after run 012b) kept them (run 012c, routing, DRC and LVS pass) but has not run from `make`. One hold path at FF (-0.75 ps) has no logic cell left to slow down and needs a delay cell, that is new routes.
- The ECO stage routes the whole block again (about 80 minutes), because two ways of routing only the touched nets failed (run 011). The new routes move the slack that the stage judged on the old ones (an SRAM input that it had left at 10 ps or more ended at -1.8 ps on run 011's database), so the stage keeps a 15 ps hold target and pays for it in delay cells.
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
| `make place`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow to each stage in `build/flow`; `eco` is the ECO stage and `final` the flavour touch-up after it |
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
