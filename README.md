# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC, built in ASAP7 at 1.125 GHz and placed twice on the DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 032](runs/layout.png)

The final database of run 032, supply wires hidden: the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

## State

**Release 1.0 is commit ddba610** (tag `v1.0`, branch `release-1.0`), **signed off by run 032** (`runs/032-release.rst`): `SIGNOFF_RECORD=1 make signoff` from an empty build folder on a fresh clone of ddba610 at eight threads, not moved, gave `SIGNOFF PASS jtx_link: 28 passed` against the locked limits, and `signoff run signoff/jtx_link.toml --release` on the same build, from a checkout of ddba610 beside the locked limits, gave `SIGNOFF PASS jtx_link: 30 passed` with the release bars and the lock compared. The run took 2 h 52 min. The project's own checks passed 12 of 13: the view check misses by 0.27 ps at one lane pin (below, and in the release's `signoff/pending`). CI (`bash .ci/run`) passed on ddba610. The table of targets below gives run 032's figures.

Release 1.0 includes the fix of review case S1 (commit 69a74e9): the lane start takes the `wclk` edge farther from the start flag's transition, and the choice survives a reset of any domain that leaves `lclk`, `dclk` or `aclk` running. The bench run `latency_phase`, which failed on the frozen RTL (run 018), passes on the RTL and under gate-level simulation in sign-off. The flow does its pre-route work before routing and closes the routed block in one ECO stage that routes only the nets it changes.

**The head is not signed off.** Three commits after the release change the flow, and no whole run has used all three:

- c236a3e gives the output ports `BUFx8` buffers. Its whole run, run 030 (`runs/030-whole-run.rst`), passed the view check at every corner (-1.96 ps at SS against 3 ps) but gave `SIGNOFF FAIL`: setup -0.11 ps on the frame reference path, slew on a 92-load inverter net of lane 2's FIFO (0.342 ns at SS against 0.32), and the project's clock check read dclk skew 82.5 ps against 80.
- d2a8697 lets the ECO stage share such a net with a second inverter; on run 030's routed database (run 031, `runs/031-eco-trial.rst`) every electrical item passed.
- 7d9d9b8 keeps the lane start taps inside the skew target; judged at the clock stage on run 030's placement (run 033, `runs/033-clock-stage-trials.rst`).

The head's `signoff/pending` lists the three misses of run 030 with their causes and fixes.

## Targets

Figures of run 032, from its whole `signoff run` (`runs/signoff.csv`) and the project's layout and clock checks on its final database. Figures on SRAM paths and the power rest on the SRAM's typical-only view and are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 46,514 synthesized, 54,048 standard cells in the final database without fill, decap and taps | 032 |
| Throughput | 45 Gb/s a lane | one group per 89 `lclk` (45 Gb/s a lane) | 032 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload; the same after every reset in the bench runs `latency` and `latency_phase` | 032 |
| Setup at SS | slack not negative | +6.1 ps | 032 |
| Hold at SS, TT, FF, both modes | slack not negative | +6.1 ps worst (functional and shift, FF) | 032 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 341.6, `dclk` 339.2, `aclk` 340.4, `wclk` 340.7 ps | 032 |
| Skew, spread | 80 ps a domain, `lclk`, `dclk`, `aclk` within 30 ps | skew 64.2, 59.8, 24.5, 43.4 ps at SS; spread 2.4 ps at SS, 7.2 at TT, 11.7 at FF | 032 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode, worst 0.298 ns at SS | 032 |
| Clock slew at TT | 60 ps | 50.6 ps worst | 032 |
| Hold-fix cells | at most 8% of cell area | 1.91% | 032 |
| SLVT share | at most 28% of instances | 20.7% | 032 |
| Outline, utilization | 2:1, 50%, 32,900 to 33,100 um2 | 257.04 x 128.52 um (33,034.8 um2), 48.1% | 032 |
| Static IR drop | 2.5% per rail in the block, SRAM at 4 mW | 2.27% on the worse rail (15.9 mV, `VDD`) | 032 |
| Routing | signals on M1 to M7 | routing, DRC (deck on 68 of 338 windows) and LVS pass, no router violation | 032 |
| Power | reported | 160.7 mW on the workload (estimate) | 032 |

The worst paths of run 032 are in `runs/032-worst-paths.txt`.

## Open

- The view check in release 1.0: `lane_data[13]` reads 3.27 ps early in the SS model against the 3 ps tolerance, behind a `BUFx4` 6.5 um from its pin over 1.56 fF of output net (runs 027, 029 and 032). The models leave out the wire between an output's cell and its pin. Commit c236a3e (`BUFx8` on outputs) passed the check in run 030, and is not in the release.
- The head after the release: setup, slew and dclk skew misses of run 030 (above, and the head's `signoff/pending`); no whole run of the head.
- The frame reference path (`lane_edge_choice.frame_reg` to its `wclk` synchronizer, bound to 150 ps) has +19.4 ps in release 1.0 and missed by 0.11 ps in run 030, after global placement set the flop 130 um from the synchronizer. Placing the flop beside the synchronizer moved the lane start offset the wrong way (run 033, not kept), for a reason not found.
- The lane edge margin check reads the `wclk` path shared by the two compared first stages at one derate (as clock reconvergence pessimism removal does); read at the extremes, run 032's |d| at SS would be 125.0 and 133.0 ps, still within 150.
- The shift constraints give no hold check at the D pins of the lane start synchronizers' first stages and of the lane FIFO read registers from their entries. Their proof is that chain flops store their scan input while `scan_en` is high; the gate-level shift test compares every chain's output with its input, which a chain flop that stored D would break. A capture cycle can race there, and the integration notes ask the test program to mask those flops.
- The ECO stage's detailed route stops at times with DRT-1231 on a scan-enable pin beside a new cell and routes again (runs 019, 022, 028, 029, 030), and can stay at 60 to 90 violations for many passes, which the cleaning session clears (run 029's ECO stage took 55 minutes).
- A reset of `lclk`, `dclk` and `aclk` together decides the lane edge again, and at a `wclk` phase on the detector's threshold the latency can then move by one cycle unless software restores the edge through `CONTROL.lane_edge`.
- The two falling-edge flops of the lane edge detector are not on a scan chain.
- The lane FIFOs have no slip detection.
- The SRAM has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- The DRC deck ran on 68 of the die's 338 windows, and the markers in 16 rules that stock blocks break too were not judged (43,610 in run 032).
- No flat timing of two copies has run, since there is no top (integration notes, flat timing).
- `STATUS.overflow` cannot be reached at six lanes and is tested at four lanes only, and mutant 107 survives because the value it changes is never read (run 003).
- The synthesis repeats only because the script sorts the design twice, and the step that reorders it was not found (runs 015c and 016).

## Building

The machine needs `signoff` (the sign-off command, the only measure of sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, ImageMagick and the ASAP7 platform under `$FLOW_HOME`. `build/` is a link to a folder under `/var/cache`, made by hand and not committed.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command, `make ci` |
| `make route`, `make eco`, `make gds` | the flow to each stage in `build/flow`; `eco` writes the final database |
| `make views` | the hand-off views in `build/flow/views` |
| `make timing-report` | extracted timing of the final database, a session a mode, each corner a scene |
| `make signoff` | every stage, the views, `signoff run` whole and the project's checks |
| `python3 model/jtx_model.py --figures` | the model's latency, FIFO depth and throughput figures |

Documents: the interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the run records (`runs/`).
