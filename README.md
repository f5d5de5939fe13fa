# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC, built in ASAP7 at 1.125 GHz and placed twice on the DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 024](runs/layout.png)

The final database of run 024, supply wires hidden: the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

## State

**Last signed off: run 024** (`runs/024-whole-run.rst`), `make signoff` from an empty build folder on a fresh clone of commit c922602 at eight threads; while its detailed route ran the clone was moved to commit 3ed6756, whose only flow change is the ECO stage, so the ECO stage and everything after it ran on 3ed6756. `signoff run` gave `SIGNOFF PASS jtx_link: 28 passed` against the locked limits (static IR 2.5% per rail in the block, outline 32,900 to 33,100 um2, 89 `lclk` per group). The table of targets below gives its figures.

**The head is not signed off.** The two whole runs since, each from an empty build folder on a fresh clone of one commit and not moved, gave `SIGNOFF FAIL` on one check, electrical, and passed the other 27:

- Run 026 (`runs/026-whole-run.rst`, commit 46557e4): 30 scan-enable pins of lane 0's FIFO over the 0.32 ns slew limit (0.354 ns at SS, 0.377 at FF). Setup +2.7 ps, hold +3.9 ps. The view check passed at every corner; the lane edge margin check failed at SS and TT.
- Run 027 (`runs/027-whole-run.rst`, commit de49387, the current flow and RTL): the same net's pins at TT (7 over, 0.3208 ns) and FF (32 over, 0.337 ns); SS passed. Setup +6.1 ps, hold +6.1 ps, clocks, IR (2.27%), crossings, gate-level simulation, DRC, LVS and the rest pass. The lane edge margin check passed at every corner (|d| at most 93.2 ps at SS against 150); the view check failed by 0.27 ps at one lane pin.

The slew misses sit on one net of 91 scan-enable loads behind a `BUFx24` of the design repair, which the ECO stage could not mend because it mended a net of several loads only with a larger driver. Commit 749e841 gives the ECO stage a second driver for the farther half of such a net's loads. Its trial on run 027's routed database, run 028 (`runs/028-eco-trial.rst`), passed electrical (worst slew 0.298 ns), slack (+6.1 ps setup, +6.1 ps hold), clocks, routing and frozen; no whole run has used it, and release 1.0 is not made.

It includes the fix of review case S1 (commit 69a74e9): the lane start takes the `wclk` edge farther from the start flag's transition, and the choice survives a reset of any domain that leaves `lclk`, `dclk` or `aclk` running. The bench run `latency_phase`, which failed on the frozen RTL (run 018), passes on the RTL and under gate-level simulation in sign-off. The flow does its pre-route work before routing and closes the routed block in one ECO stage that routes only the nets it changes.

## Targets

Figures of run 024, from its whole `signoff run` (`runs/signoff.csv`) and the project's layout and clock checks on its final database. Figures on SRAM paths and the power rest on the SRAM's typical-only view and are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 46,514 synthesized, 54,128 standard cells in the final database without fill, decap and taps | 024 |
| Throughput | 45 Gb/s a lane | one group per 89 `lclk` (45 Gb/s a lane) | 024 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload; the same after every reset in the bench runs `latency` and `latency_phase` | 024 |
| Setup at SS | slack not negative | +4.9 ps | 024 |
| Hold at SS, TT, FF, both modes | slack not negative | +3.8 ps worst (shift mode, SS, a port path) | 024 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 343.0, `dclk` 338.7, `aclk` 341.0, `wclk` 340.5 ps | 024 |
| Skew, spread | 80 ps a domain, `lclk`, `dclk`, `aclk` within 30 ps | skew 67.0, 44.5, 24.7, 10.4 ps; spread 4.3 ps at SS, 8.2 at TT, 12.8 at FF | 024 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode, worst 0.284 ns at SS | 024 |
| Clock slew at TT | 60 ps | 49.7 ps worst | 024 |
| Hold-fix cells | at most 8% of cell area | 2.01% | 024 |
| SLVT share | at most 28% of instances | 20.1% | 024 |
| Outline, utilization | 2:1, 50%, 32,900 to 33,100 um2 | 257.04 x 128.52 um (33,034.8 um2), 48.1% | 024 |
| Static IR drop | 2.5% per rail in the block, SRAM at 4 mW | 2.27% on the worse rail (15.9 mV, `VDD`) | 024 |
| Routing | signals on M1 to M7 | routing, DRC (deck on 68 of 338 windows) and LVS pass, no router violation | 024 |
| Power | reported | 160.5 mW on the workload (estimate) | 024 |

The worst paths of run 024 are in `runs/024-worst-paths.txt`.

## Open

- Sign-off of the head: runs 026 and 027 fail electrical on scan-enable slew (above); `signoff/pending` lists it with figures and cause. The ECO stage's mend (run 028) has not had a whole run.
- The view check: in run 027 `lane_data[13]` reads 3.27 ps early in the SS model against the 3 ps tolerance, behind a `BUFx4` 6.5 um from its pin over 1.56 fF of output net; run 026 passed at every corner. In `signoff/pending`.
- Release 1.0 is not made: no whole run of one commit has passed both `signoff run` and the project's checks, and `--release` was not run.
- The lane edge margin check reads the `wclk` path shared by the two compared first stages at one derate (as clock reconvergence pessimism removal does); read at the extremes, as before commit de49387, run 027's |d| at SS would be 125.0 and 133.0 ps, still within 150.
- The shift constraints give no hold check at the D pins of the lane start synchronizers' first stages and of the lane FIFO read registers from their entries. Their proof is that chain flops store their scan input while `scan_en` is high; the gate-level shift test compares every chain's output with its input, which a chain flop that stored D would break. A capture cycle can race there, and the integration notes ask the test program to mask those flops.
- The ECO stage's detailed route stopped once with DRT-1231 on a scan-enable pin beside a new cell in run 019's trial and in run 022, and routed again (about 20 minutes each time); runs 023 and 024 had no such stop.
- A reset of `lclk`, `dclk` and `aclk` together decides the lane edge again, and at a `wclk` phase on the detector's threshold the latency can then move by one cycle unless software restores the edge through `CONTROL.lane_edge`.
- The two falling-edge flops of the lane edge detector are not on a scan chain.
- The lane FIFOs have no slip detection.
- The SRAM has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- The DRC deck ran on 68 of the die's 338 windows, and the markers in 16 rules that stock blocks break too were not judged (44,033 in run 024).
- No flat timing of two copies has run, since there is no top (integration notes, flat timing).
- `STATUS.overflow` cannot be reached at six lanes and is tested at four lanes only, and mutant 107 survives because the value it changes is never read (run 003).
- The synthesis repeats only because the script sorts the design twice, and the step that reorders it was not found (runs 015c and 016).
- The ECO stage's detailed route still walks the whole block in its first passes; on run 019's database it ended at 18 violations, and in run 027 it stayed at 63 for 16 minutes of passes, which the cleaning session cleared each time (run 027's ECO stage took 58 minutes).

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
