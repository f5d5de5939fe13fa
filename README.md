# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC. The first synthesis set the lane count to six (run 001).

![jtx_link after global routing, run 008](runs/layout.png)

The picture is the globally routed database of run 008 (supply wires hidden): the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west and in the corridor, the east datapath to the east.

**The design is not signed off.** Closed: specification, reference model, RTL, testbench with mutants and coverage, constraints for both modes, and the flow through global routing with no overflow. Open: detailed routing, which had 1,537 router violations after its eleventh pass when these figures were taken, and with it GDS, the views, the ECO stage and the first whole `signoff` run. Every known miss is listed in `signoff/pending`. The figures below come from the runs named, at commit 266149a or earlier.

## Targets

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances after scan insertion | about 50,000 | 45,576 synthesized, 65,253 after global route with taps and repair | 001, 008 |
| Throughput | 45 Gb/s a lane | 45 Gb/s a lane, one group per 89 `lclk` (bench `lclk_per_group` 89) | 002 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all runs, equal sequences over ten resets | 002, 003 |
| Setup at SS | slack not negative | -49.7 ps on global routes, not extracted | 008 |
| Hold at SS, TT, FF, functional mode | slack not negative | +10.8, +7.2, +0.7 ps on global routes | 008 |
| Hold at SS, TT, FF, shift mode | slack not negative | -12.0, -16.4, -20.1 ps on global routes (not yet repaired there) | 008 |
| Clock insertion and skew | 330 to 350 ps, 80 ps, `lclk`, `dclk`, `aclk` within 30 ps | placement model: 347.0, 337.5, 337.7, 332.1 ps, skew at most 71.4 ps; global routes read `dclk` at 378.4 ps | 007, 008 |
| Hold-fix cells | at most 8% of cell area | 8.11% after global route (7.25% before) | 007, 008 |
| SLVT share | at most 28% of instances | 8.6% | 008 |
| Outline and utilization | 2:1, 50% | 244.08 x 122.04 um, 54.8% after repair | 008 |
| Static IR drop | 3% per rail, SRAM at 4 mW | not run | |
| Routing layers | signals on M1 to M7 | M2 to M7 set in the flow, not yet checked on a routed block | |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check and is the only measure of sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command, which runs `make ci` (about 10 minutes) |
| `make ci` | model self-test and its bad input, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with the floorplan check and its bad input, `signoff run --early` on the stitched database, the four-state check and its bad input |
| `make place`, `make route`, `make gds`, `make views` | the flow to each stage in `build/flow` |
| `make signoff` | every stage, the views, `signoff run` whole and the project's own checks (hours) |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/interface.rst`: ports, lane format, registers, commit rules, resets and exact pipeline timing
- `doc/plan.rst`: structure, clocking, latency budget, scan and floorplan
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: hand-off views and what chip integration must observe
- `runs/`: the table of runs and a record of each run that decided something
