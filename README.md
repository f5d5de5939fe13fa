# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link after detailed routing, run 011](runs/layout.png)

The picture is the detailed-routed database of run 011 before the ECO stage (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**The design is not signed off.** The last whole `signoff run` (run 011) judged the routed database before the ECO stage, built from commit 203d590, and ended SIGNOFF FAIL: the misses in the table below, eleven pending rows that had gone stale because their checks now passed, and the frozen check, which has nothing to compare before the ECO stage. Closed on that run: specification, reference model, RTL (frozen, see below), bench, coverage (100% of lines and branches) and mutants, gate-level simulation, equivalence with the synthesized netlist and the RTL, structure, crossings, constraints and exceptions, placement, macros, grid, detailed routing with no violation, antenna, DRC, LVS, parasitics and corners. Open: setup and hold slack, the clock windows and one port register's skew, slew and port buffers, and the VSS drop. The ECO stage (`flow/eco.tcl`) that takes on the slack, slew and port-buffer misses was running when these figures were committed. Every miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 011's figures come from the whole `signoff run` on its routed database before the ECO stage (commits f745868 to 203d590 for the stages up to the detailed route), and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on the same database. The ECO stage's result has not yet passed a whole run.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 47,141 synthesized; 52,882 standard cells after the tree and repair, without fill, decap and taps | 011 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 011 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 011 |
| Setup at SS | slack not negative | -60.0 ps on 5 endpoints (`samples.write_pointer` to `samples.beat_count`, through hold buffers) | 011 |
| Hold at SS, TT, FF, functional mode | slack not negative | +0.03, +5.6, -3.5 ps (6 endpoints at FF) | 011 |
| Hold at SS, TT, FF, shift mode | slack not negative | -53.0, -37.7, -39.1 ps, up to 1,157 endpoints behind the clock gates; output hold -20.3 ps on 32 `axi_rdata` ports at FF | 011 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 319.6, `dclk` 291.8, `aclk` 315.8, `wclk` 330.2 ps | 011 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 76.8, 32.8, 13.9, 12.7 ps; spread 27.8 ps at SS | 011 |
| Hold-fix cells | at most 8% of cell area | 2.00% (1,786 cells, 182.1 of 9,127.5 um2) before the ECO | 011 |
| SLVT share | at most 28% of instances | 20.7% | 011 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 47.5% | 011 |
| Static IR drop | 3% per rail, SRAM at 4 mW | VDD passes, VSS 3.045% (21.3 mV) at an SRAM of the south row | 011 |
| Routing | signals on M1 to M7, no violation | M2 to M7, 0 router violations; DRC clean in the 68 of 338 windows that the deck ran on; LVS and antenna clean | 011 |
| Power | reported | 159.0 mW on the workload, 115.0 mW of it in the SRAMs | 011 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates, which read 20 to 50 ps longer than extraction, so `lclk`, `dclk` and `aclk` end below the window on the routed block. `lclk` has missed the window in three runs (007, 009, 011) for different causes.
- The flow's repair and global-route stages time shift mode with `scan_en` held at the clock gates' SE pin, so the registers behind the gates go untimed there. The ECO stage times them, and the stages before routing still need the same change.
- The flow does not buffer the ports or split tie fanout before the ECO stage.
- The ECO stage routes the whole block again, because two ways of routing only the touched nets failed (run 011).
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
| `make place`, `make route`, `make final`, `make gds`, `make views` | the flow to each stage in `build/flow`; `final` is the ECO stage |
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
