# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC, built in ASAP7 at 1.125 GHz and placed twice on the DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 048](runs/layout.png)

The final database of run 048 (commit 7d94cd1, release 1.2's layout), supply wires hidden: the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

## State

**Release 1.2 (commit 0bebea4) is the named release: the repaired RTL, laid out and signed off.** Commit 0d9ee15 mends the four RTL defects of release 1.1 and a fifth reset crossing of the same kind, each with a test that fails before and passes after (`runs/044-rtl-repair.rst`). Since then the clock stage's scan restitch keeps the lane start split buffer (71b4653, `runs/046-restitch-split.rst`), the ECO stage's route starts again up to six times on DRT-1231 (6d5b9e6), and the clock nets take Prim-Dijkstra global route topologies, which brought the clock slew at TT back under its limit (7d94cd1, `runs/048-clock-topology.rst`). Run 048, `make signoff` at 7d94cd1 from the clock stage on run 044's detailed placement, gave:

- `SIGNOFF FAIL jtx_link (not signed off): 27 passed; failed: frozen`: the frozen list still named the clock muxes, which this layout's ECO stage did not swap, and the sign-off command fails an exception that matches no change. 1cdbd45 names the pads alone, and the whole `signoff run` again at 1cdbd45 on run 048's build gave `SIGNOFF PASS jtx_link: 28 passed`;
- `signoff run --release` at 0bebea4 on run 048's build: `SIGNOFF PASS jtx_link: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with the lock compared;
- clock slew at TT 43.2 ps at worst against 60 ps (run 047: 63.1 ps);
- 14 of 14 project checks, `make check-lane-edge` among them: |d| at most 108.9 ps at SS, 86.6 at TT and 71.8 at FF against 150 ps;
- setup +20.2 ps at SS and hold +4.5 ps (shift, SS);
- `signoff/pending` is empty;
- CI (`bash .ci/run` from an empty home) passed on 0bebea4 (9 passed, 0 failed). CI's flow stops at global placement, so it does not run the clock stage or later.

Run 048 started from run 044's detailed placement, whose stages make found unchanged in content at 7d94cd1, and not from an empty build folder; a rebuild of release 1.2 from an empty build folder has not run.

**Release 1.1 (commit bf6b618) has four RTL defects that release 1.2 mends.** It loses an AXI write whose address and data handshakes fall in different cycles, can lose the lane start edge through overlapping resets, can start the lanes on a stale detector result after a short reset of `lclk`, `dclk` and `aclk`, and can put reset values in force when an `aclk` reset meets a pending commit (`runs/044-rtl-repair.rst`). Integration should not take release 1.1 for silicon.

The integration notes give release 1.2's figures (run 048).

## Releases

| Release | Commit | Run | Verdict | Open in the release |
| --- | --- | --- | --- | --- |
| 1.0 | ddba610 | 032, then `--release` on its build | `SIGNOFF PASS` (28 passed; `--release` 30 passed, lock compared); project checks 12 of 13 | the view check at `lane_data[13]` (3.27 ps early at SS against 3 ps) |
| 1.1 | bf6b618 | 040, then `--release` on its build | `SIGNOFF PASS` (28 passed; `--release` 30 passed, lock compared); project checks 13 of 13; CI passed on bf6b618 (7 passed, 0 failed) | the four RTL defects that release 1.2 mends (`runs/044-rtl-repair.rst`) |
| 1.2 | 0bebea4 | 048 (from run 044's detailed placement), `signoff run` at 1cdbd45, then `--release` on its build | `SIGNOFF PASS` (28 passed; `--release` 30 passed, lock compared); project checks 14 of 14; CI passed on 0bebea4 (9 passed, 0 failed) | nothing in `signoff/pending`; the weaknesses under Open below |

A release is rebuilt and judged from its commit with an empty build folder:

```
git checkout 0bebea4
mkdir -p /var/cache/jtx/build && ln -sfn /var/cache/jtx/build build
SIGNOFF_RECORD=1 make signoff
signoff run signoff/jtx_link.toml --release --out build/signoff/release
```

## Targets

Figures of run 048 (release 1.2, commit 7d94cd1, sign-off at 1cdbd45) and of run 040 (release 1.1, commit bf6b618), from each run's whole `signoff run` (`runs/signoff.csv` holds run 048's) and the project's layout, clock and lane edge checks on its final database. Figures on SRAM paths and the power rest on the SRAM's typical-only view and are estimates.

| Target | Requirement | Run 048, release 1.2 | Run 040, release 1.1 |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four (run 001) | same |
| Instances | about 50,000 | 46,817 synthesized, 54,311 standard cells in the final database without fill, decap and taps | 46,514 and 54,306 |
| Throughput | 45 Gb/s a lane | one group per 89 `lclk` (45 Gb/s a lane) | same |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload; the same after every reset in the bench runs `latency` and `latency_phase` | same |
| Setup at SS | slack not negative | +20.2 ps | +11.3 ps |
| Hold at SS, TT, FF, both modes | slack not negative | +4.5 ps worst (shift, SS) | +5.0 ps (shift, SS) |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 334.3, `dclk` 339.7, `aclk` 340.1, `wclk` 339.8 ps | 334.4, 341.5, 338.5, 338.7 ps |
| Skew, spread | 80 ps a domain, `lclk`, `dclk`, `aclk` within 30 ps | skew 50.4, 48.1, 24.9, 48.0 ps at SS; spread 5.8 ps at SS, 6.7 at TT, 11.2 at FF | skew 46.9, 25.3, 23.7, 44.9 ps; spread 7.1, 9.7, 14.5 ps |
| Lane start offset (the plan's detector budget) | at most 150 ps at SS, TT and FF | 108.9 ps at SS, 86.6 at TT, 71.8 at FF | 104.9, 78.3, 64.2 ps |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode, worst 0.295 ns (func, SS) | 0.298 ns |
| Clock slew at TT | 60 ps | 43.2 ps (run 047: 63.1 ps, missed) | 50.5 ps |
| Hold-fix cells | at most 8% of cell area | 1.83% | 2.04% |
| SLVT share | at most 28% of instances | 20.3% | 19.6% |
| Outline, utilization | 2:1, 50%, 32,900 to 33,100 um2 | 257.04 x 128.52 um (33,034.8 um2), 48.5% | 48.4% |
| Static IR drop | 2.5% per rail in the block, SRAM at 4 mW | 2.27% on the worse rail (15.9 mV, `VDD`) | 2.27% |
| Routing | signals on M1 to M7 | routing, DRC (deck on 68 of 338 windows) and LVS pass; the ECO stage's cleaning session ended at 0 router violations | routing, DRC and LVS pass, no router violation |
| Power | reported | 161.2 mW on the workload (estimate) | 160.9 mW |

The worst paths are in `runs/048-worst-paths.txt` and `runs/040-worst-paths.txt`.

## Open

- The lane start offset passes with 41.1 ps to spare at SS in run 048 (108.9 ps). The clock stage still aims it on placement estimates of the clock arrivals, and the offset fell 24.5 ps from the clock stage's database to the extracted routes in run 046 (`runs/046-restitch-split.rst`). The check reads the `wclk` path shared by the two compared first stages at one derate, as clock reconvergence pessimism removal does.
- The sign-off command's frozen list names what the ECO stage changed in the clock trees, and fails an exception that matches no change, so it must follow each layout: run 048's ECO stage swapped no clock mux, and the list that named the muxes failed `frozen` until 1cdbd45 took them out. A layout whose ECO stage swaps a mux again needs them back.
- Clock slew at TT reads 43.2 ps at worst in run 048 against 60 ps. No stage fails on it before sign-off: the global-route stage lists its 20 slowest register clock pins (`reports/clock_slew_groute.txt`, the largest reading of the three corners), where run 046's global routes had read the leaf that missed in run 047 at 79.4 ps, but nothing acts on that list. The clock tree's cells are frozen from the detailed route on, so a leaf that misses once routed needs the clock stage to run again.
- Release 1.2's worst setup path (+20.2 ps at SS, `samples.hold_data[127]_reg` to `samples.entry[1151]_reg`) passes two hold cells (`hold10910` and `hold12457`, HB4xp67, 212 ps together at SS). A scratch session on run 048's final database (functional scenes, the clock checks' SPEF, whose three corners are the same extraction) read hold at that endpoint at +191.4 ps at SS, +115.7 at TT and +69.1 at FF with both cells, whose delays at FF are 35.9 and 46.1 ps: without both it would read about -13 ps at FF, so one of them would do, and the other costs about 100 ps of setup at SS on the worst path. The ECO stage's judge sizes delay cells only on paths under 20 ps of setup at its own reading and logs no path that it left; run 043's worst path passed two hold cells that no endpoint behind them needed.
- Release 1.1 carries the four RTL defects that release 1.2 mends (State). The mend of the fifth place, the sample buffer's `dclk` reset and write pointer, has no test, since the bench has no delays.
- The register unit's reset check delays the `aclk` reset at its one `lclk` endpoint through a model of a first stage in place of the flop that a Yosys trace of the unit finds, so the real flop is not simulated there. Every `aclk` flop takes the reset at one instant, the overlap sweep of `lclk` and `aclk` resets runs with the clocks aligned only, and the aperture window of 20 ps is assumed, not taken from Liberty. The overlap sweep gives the reset values from a release 5 `lclk` cycles after `aclk_rst_n` on, inside the interface specification's eight. The bench's short-reset rounds take directed widths for the detector's present pipeline depth, and a change of that depth would leave only the drawn rounds. Split writes that the bench counts from idle still wait for both write readies in one cycle.
- The shift constraints give no hold check at the D pins of the lane start synchronizers' first stages and of the lane FIFO read registers from their entries. Their proof is that chain flops store their scan input while `scan_en` is high; the gate-level shift test compares every chain's output with its input, which a chain flop that stored D would break. A capture cycle can race there, and the integration notes ask the test program to mask those flops. `sclk` reaches the `wclk` registers 86 to 113 ps after the others at SS (run 034). A balanced `sclk` distribution brought the spread to 35 ps at global route but moved the shift hold misses to the ports and the sample buffer, and was not kept (run 036).
- The ECO stage's detailed route stops with DRT-1231 on a pin of a net that no edit touched and routes again (runs 019 to 043; runs 044 and 045 had no stop; run 046 stopped three times and failed at the old limit of three attempts, run 047's apply route passed on its fourth attempt, stalled at 238 violations, and its cleaning session stopped once more, and run 048's apply route stopped once and its second attempt stalled at 19 violations, which the cleaning session cleared). In runs 034 and 038 no new or resized cell lay within 3 um of the pin, and the router's pin access had given every pin an access point, so the stop does not come from where the new cells are placed; its cause inside the router was not found. In run 034 the apply route then stalled at 194 violations for 61 passes (30 minutes) before the cleaning session cleared them; in run 038 it went 321, 23, 7, 0 and the stage took 29.5 minutes, in run 040 353, 22, 7, 0 in 28.6 minutes, and in run 043 it stayed at 166 for most passes, and the stage took 48 minutes.
- A reset of `lclk`, `dclk` and `aclk` together decides the lane edge again, and at a `wclk` phase on the detector's threshold the latency can then move by one cycle unless software restores the edge through `CONTROL.lane_edge`.
- The two falling-edge flops of the lane edge detector are not on a scan chain.
- The lane FIFOs have no slip detection.
- The SRAM has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- The DRC deck ran on 68 of the die's 338 windows, and the markers in rules that stock blocks break too were not judged (43,824 in 17 rules in runs 038 and 040, 44,383 in 18 rules in run 045).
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
