# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC, built in ASAP7 at 1.125 GHz and placed twice on the DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 017](runs/layout.png)

The final database of run 017, supply wires hidden: the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

## State

**Signed off: run 017 at commit a35b985.** That run is `make signoff` from an empty build folder (5 h 14 min at eight threads): `SIGNOFF PASS jtx_link: 29 passed` and `9 passed, 0 failed` for the project's checks. It was judged against the limits then locked, with a static IR limit of 3% per rail.

**Changed since, and not yet signed off by a whole run:**

- The locked limits now hold the block's static IR drop to 2.5% per rail (its share of the chip's 3%), the outline to 32,900 to 33,100 um2 and `lclk` per group to 89 (commit 0da4a5d).
- Review case S1 is fixed in the RTL (commit 69a74e9): the lane start takes the `wclk` edge farther from the start flag's transition, and the choice survives a reset of any domain that leaves `lclk`, `dclk` or `aclk` running. The bench run `latency_phase`, which failed on the frozen RTL (run 018), passes on the RTL and the synthesized netlist, and coverage and mutants pass.
- The flow does its pre-route work before routing and closes the routed block in one ECO stage that routes only the nets it changes (commit 6356fec). The trees are aimed on the run's own extracted routes. Its figures on run 019's routed database are in `runs/019-hold-margins.rst`.
- The views are written one corner a session and checked by `scripts/check_views.py` against the block's own timing, the RTL ports and the plan's pin sides.

## Targets

Figures of run 017 (commit a35b985), from its whole `signoff run` (`runs/signoff.csv`), the flow's timing report and the project's layout and clock checks on its final database. Figures on SRAM paths and the power rest on the SRAM's typical-only view and are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four | 001 |
| Instances | about 50,000 | 45,801 synthesized, 57,015 standard cells in the final database without fill, decap and taps | 017 |
| Throughput | 45 Gb/s a lane | one group per 89 `lclk` (45 Gb/s a lane) | 002, 017 |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload, 103 worst over all bench runs; the same after every reset since the S1 fix (bench only) | 017, 018 |
| Setup at SS | slack not negative | +3.1 ps | 017 |
| Hold at SS, TT, FF, both modes | slack not negative | +3.7 ps worst under sign-off | 017 |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 336.5, `dclk` 337.9, `aclk` 344.5, `wclk` 332.5 ps | 017 |
| Skew, spread | 80 ps a domain, `lclk`, `dclk`, `aclk` within 30 ps | skew 70.7, 19.2, 22.6, 16.3 ps, spread 8.0 ps at SS | 017 |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode | 017 |
| Hold-fix cells | at most 8% of cell area | 4.92% | 017 |
| SLVT share | at most 28% of instances | 19.3% | 017 |
| Outline, utilization | 2:1, 50%, 32,900 to 33,100 um2 | 257.04 x 128.52 um (33,034.8 um2), 48.4% | 017 |
| Static IR drop | 2.5% per rail in the block, SRAM at 4 mW | 2.28% on the worse rail (judged against the 3% then in force) | 017 |
| Routing | signals on M1 to M7 | routing, DRC (deck on 68 of 338 windows) and LVS pass, no router violation | 017 |
| Power | reported | 160.2 mW on the workload (estimate) | 017 |

The worst paths of run 017 are in `runs/017-worst-paths.txt`.

## Open

- No whole `make signoff` has passed on the S1 fix and the new flow, so the figures above are run 017's. The latest whole run, run 023 (`runs/023-whole-run.rst`, commit 3a1c074, 2 h 25 min), gives `SIGNOFF FAIL jtx_link: 25 passed; failed: clocks, electrical; open: slack`. Clocks and electrical failed only because their pending rows had gone stale: the misses of run 022 in crossings, clocks and electrical are fixed. Slack misses by -5.6 ps (functional setup at SS, a lane FIFO read path behind shift-mode hold buffers) and -2.6 ps (shift hold at SS, a port path into a padded `aclk` domain); commit 3035427 fixes both causes, and run 024 is its whole run. Run 023 met every domain's mean insertion at SS (338.9 to 344.2 ps), spread 3.8 ps, skew at most 68.1 ps, hold-fix 3.27%, SLVT 19.7% and static IR 2.27% against 2.5%, with one ECO stage of 25 minutes.
- Project checks failing in run 023, each in `signoff/pending` with figure and cause:
  - the view check: clock-to-output up to 6.4 ps early in the models (3 ps allowed), at outputs driven by the ECO stage's hold cells and at the `obs_out` buffers from synthesis;
  - the lane edge margin check (new): the detector's threshold lies up to 211 ps from the lane start flag's transition at SS against 150 ps, from the `dclk` falling edge reaching the frame flop about 48 ps after `lclk`, the falling `wclk` edge about 30 ps after the rising one, and about 50 ps of the check's own early-and-late pessimism on one leaf. The lane start's determinism at SS therefore rests on a margin that the check does not accept.
- The ECO stage's detailed route stopped once with DRT-1231 on a scan-enable pin beside a new cell in run 019's trial and in run 022, and routed again (about 20 minutes each time); run 023 had no such stop.
- A reset of `lclk`, `dclk` and `aclk` together decides the lane edge again, and at a `wclk` phase on the detector's threshold the latency can then move by one cycle unless software restores the edge through `CONTROL.lane_edge`.
- The two falling-edge flops of the lane edge detector are not on a scan chain.
- The lane FIFOs have no slip detection.
- The SRAM has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- The DRC deck ran on 68 of the die's 338 windows, and 44,786 markers in 16 rules that stock blocks break too were not judged (run 017).
- No flat timing of two copies has run, since there is no top (integration notes, flat timing).
- `STATUS.overflow` cannot be reached at six lanes and is tested at four lanes only, and mutant 107 survives because the value it changes is never read (run 003).
- The synthesis repeats only because the script sorts the design twice, and the step that reorders it was not found (runs 015c and 016).
- The ECO stage's detailed route still walks the whole block in its first passes; on run 019's database it ended at 18 violations, which the cleaning session cleared (run 019).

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
