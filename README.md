# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link after the ECO stage, run 011](runs/layout.png)

The picture is the final database of run 011, after the ECO stage (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

**The design is not signed off.** The last whole `signoff run` (run 011) judged the final database, after the ECO stage, built from commit 1ad4aed (the project's checks and the views script were corrected in later commits; none of them feeds the databases). It ended SIGNOFF FAIL only because two pending rows had gone stale (`frozen` and `record` now pass); with the rows as they now stand, every failing item is on the pending list. Closed on that run: specification, reference model, RTL (frozen, see below), bench, coverage (100% of lines and branches) and mutants, gate-level simulation, equivalence with the synthesized netlist and the RTL, structure, crossings, the ECO's frozen comparison, constraints, SDC and exceptions, placement, macros, grid, detailed routing with no violation, DRC, LVS, parasitics, corners, power and the goals. Open: setup slack on one endpoint (-5.0 ps) and shift-mode output hold on 31 ports (-8.5 ps), clock slew at TT on 7 pins and the clock insertion windows, signal slew on 81 pins, and the VSS drop (3.046%). Every miss is listed in `signoff/pending` with its figure and cause. The hand-off views were written from the final database (`make views`); none is committed.

**RTL freeze.** The RTL is frozen at commit c6c6a92, the last commit that changed `rtl/` or `design.json`. Run 011's reports, the review table and the tests called for no RTL change. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Targets

Run 011's figures come from the whole `signoff run` on the final database (after the ECO stage) and from `scripts/check_layout.tcl` and `scripts/check_clocks.tcl` on it; `runs/signoff.csv` holds the run's recorded figures.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 47,141 synthesized; 56,073 standard cells in the final database, without fill, decap and taps | 011 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002, 011 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs | 002, 011 |
| Setup at SS | slack not negative | -5.0 ps on 1 endpoint (`mapper.read_pointer[0]` to `samples.read_pointer_seen[0]`); +84.3 ps at TT, +129.9 ps at FF | 011 |
| Hold at SS, TT, FF, functional mode | slack not negative | +17.7, +10.1, +0.9 ps | 011 |
| Hold at SS, TT, FF, shift mode | slack not negative | +4.9, +7.9, -8.5 ps (31 `axi_rdata` output ports at FF) | 011 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 322.2, `dclk` 294.2, `aclk` 316.7, `wclk` 330.9 ps | 011 |
| Clock skew, spread | 80 ps a domain; `lclk`, `dclk`, `aclk` within 30 ps | skew 66.7, 34.9, 14.3, 12.3 ps; spread 28.0 ps at SS, 19.2 at TT, 15.4 at FF | 011 |
| Hold-fix cells | at most 8% of cell area | 3.84% (4,078 cells, 361.1 of 9,395.4 um2) | 011 |
| SLVT share | at most 28% of instances | 19.6% | 011 |
| Outline and utilization | 2:1, 50% | 257.04 x 128.52 um, 2.000:1, 48.3% | 011 |
| Static IR drop | 3% per rail, SRAM at 4 mW | VDD passes, VSS 3.046% (21.3 mV) at an SRAM in the middle of the north row | 011 |
| Routing | signals on M1 to M7, no violation | M2 to M7, 683,815 um, 0 router violations; DRC clean in the 68 of 338 windows that the deck ran on; LVS clean | 011 |
| Power | reported | 159.9 mW on the workload, 115.0 mW of it in the SRAMs (typical-only model) | 011 |

Known weaknesses, each listed in `signoff/pending` or in the run records:

- The clock stage judges the trees on global-route estimates, which read 8 to 49 ps longer than extraction, so `lclk`, `dclk` and `aclk` end below the window on the routed block. `lclk` has missed the window in three runs (007, 009, 011) for different causes.
- The flow's own extracted timing reads up to 20 ps better than sign-off on the same database (setup +15.3 against -5.0 ps, shift hold +10.0 against -8.5 ps), so its margins are too small.
- The repair and global-route stages time shift mode with `scan_en` held at the clock gates' SE pin, so the registers behind the gates go untimed there. The ECO stage times them; the stages before routing still need the same change.
- The flow buffers the ports and splits tie fanout only in the ECO stage.
- The ECO stage routes the whole block again (76 minutes), because two ways of routing only the touched nets failed (run 011).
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
