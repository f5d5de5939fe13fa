# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The block is built in ASAP7 at 1.125 GHz and is placed twice on the DAC.

The design is **not signed off**. The RTL, specification, reference model, testbench, constraints and the flow through detailed placement exist; clock trees, routing and the whole sign-off run do not yet.

## Targets

| Target | Requirement | Measured | Source |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6 (cell count nearer 50,000) | run 001 |
| Instances after scan insertion | about 50,000 | 45,576 synthesized at six lanes | run 001 |
| Throughput | 45 Gb/s a lane, one group per 133 lclk at four lanes | one group per 89 lclk at six lanes | model `--figures` |
| Latency, input register to lane pins | at most 156 lclk, same after every reset | 99 to 103 (model) | model `--figures` |
| Setup at SS, hold at SS, TT and FF, both modes | slack not negative | not routed yet | |
| Skew, insertion | 80 ps, 330 to 350 ps, 30 ps between lclk, dclk and aclk | trees not built yet | |
| Hold-fix cells | at most 8% of cell area | not routed yet | |
| SLVT share | at most 28% of instances | not measured yet | |
| Outline and utilization | 2:1, 50% | not placed at six lanes yet | |
| Static IR drop | 3% per rail, SRAM at 4 mW | not run yet | |

## Layout

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through stitching with the floorplan check and its bad input, `signoff run --early` on the stitched database, the four-state check and its bad input |
| `make place` | synthesis to detailed placement in `build/flow` |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/interface.rst`: the specification of ports, lane format, registers, resets and timing
- `doc/plan.rst`: the design plan, with clocking, budgets and floorplan
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: run records
