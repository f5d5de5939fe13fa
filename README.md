# Terrace-JTX transmit link

`jtx_link` is one transmit link of an RF-sampling DAC, built in ASAP7 at 1.125 GHz and placed twice on the DAC. It packs a 256-bit sample stream on `dclk` into 10-bit symbols, protects every 514 symbols with an RS(528,514) code over GF(2^10), buffers four codewords at a time in sixteen 256x32 SRAMs as two ping-pong sets, and sends them interleaved over six 40-bit lanes on the serializer's word clock, each group behind a marker word aligned to SYSREF. A 512-bit observation bus passes through in two register stages. The first synthesis set the lane count to six (run 001).

![jtx_link final database, run 040](runs/layout.png)

The final database of run 040 (release 1.1, commit bf6b618), supply wires hidden: the eight SRAM columns of each set on the north and south edges, the west datapath and the encoder to the west, the east datapath to the east.

## State

**Release 1.1 (commit bf6b618) is the signed-off release.** Run 040, `SIGNOFF_RECORD=1 make signoff` from an empty build folder on a fresh clone of bf6b618 (`runs/040-whole-run.rst`), gave `SIGNOFF PASS jtx_link: 28 passed` and passed all 13 of the project's checks, and `signoff run signoff/jtx_link.toml --release` on its build gave `SIGNOFF PASS jtx_link: 30 passed` with the locked limits compared (`runs/040-release.rst`). CI passed on bf6b618 (`bash .ci/run` from an empty home: 7 passed, 0 failed). Setup at SS is +11.3 ps and hold +5.0 ps (shift mode, SS). `signoff/pending` is empty.

Release 1.0 (commit ddba610, run 032) stays buildable from its commit; it signed off with the view check missing by 0.27 ps at one lane pin.

Against release 1.0, release 1.1 closes the items that were open after it:

- The lane start flops, their path cells and the synchronizers are placed as one group (run 035). The two 150 ps crossing paths keep +50.4 to +62.8 ps at SS, against +19.4 ps in release 1.0. The lane edge margin keeps 45.1 ps of its 150 ps bound at SS, and `dclk` skew is 25.3 ps.
- `BUFx8` output buffers pass the view check (-1.95 ps at SS against 3 ps).
- The ECO stage shares heavily loaded inverter nets, and no pin exceeds the slew limit (0.298 ns worst).
- Hold repair no longer puts cells on launching nets with little setup slack (run 037), and the ECO stage sizes delay cells down on paths under 20 ps of setup where every endpoint behind them keeps its hold (run 039). The worst setup path of release 1.1 lies inside `lclk` and carries no hold cell.

**The head (e0f776b and later records) passes sign-off too, but is not named a release.** Commit e0f776b makes the clock stage choose the lane start taps against the shift that the ECO stage's aim brings later (run 041). It also delays the lane run flag's flop by one pad buffer inside `lclk`'s skew target (run 042). Run 043, the whole run of e0f776b (`runs/043-whole-run.rst`), gave `SIGNOFF PASS jtx_link: 28 passed` and 13 of 13 project checks, and `--release` on its build gave `SIGNOFF PASS jtx_link: 30 passed` with the lock compared. CI passed on e0f776b (7 passed, 0 failed). Its figures against release 1.1:

- The lane edge margin keeps 63.4 ps of its 150 ps bound at SS, against 45.1 ps. Without the common-path credit, |d| reads at most 137.0 ps, under the bound.
- Setup at SS is +14.8 ps, against +11.3 ps.
- Hold is +1.6 ps (shift, SS), against +5.0 ps.
- Its worst setup path passes two hold cells that no endpoint behind them needs on the final routes (Open).

The integration notes keep release 1.1's figures.

## Releases

| Release | Commit | Run | Verdict | Open in the release |
| --- | --- | --- | --- | --- |
| 1.0 | ddba610 | 032, then `--release` on its build | `SIGNOFF PASS` (28 passed; `--release` 30 passed, lock compared); project checks 12 of 13 | the view check at `lane_data[13]` (3.27 ps early at SS against 3 ps) |
| 1.1 | bf6b618 | 040, then `--release` on its build | `SIGNOFF PASS` (28 passed; `--release` 30 passed, lock compared); project checks 13 of 13; CI passed on bf6b618 (7 passed, 0 failed) | nothing in `signoff/pending`; the weaknesses under Open below |

A release is rebuilt and judged from its commit with an empty build folder:

```
git checkout bf6b618
mkdir -p /var/cache/jtx/build && ln -sfn /var/cache/jtx/build build
SIGNOFF_RECORD=1 make signoff
signoff run signoff/jtx_link.toml --release --out build/signoff/release
```

## Targets

Figures of run 040 (release 1.1, commit bf6b618) and of run 032 (release 1.0, commit ddba610), from each run's whole `signoff run` (`runs/signoff.csv` holds run 040's) and the project's layout and clock checks on its final database. Figures on SRAM paths and the power rest on the SRAM's typical-only view and are estimates.

| Target | Requirement | Run 040, release 1.1 | Run 032, release 1.0 |
| --- | --- | --- | --- |
| Lanes | 4 planned, 3, 4 or 6 after trial synthesis | 6: 45,576 cells against 34,538 at four (run 001) | same |
| Instances | about 50,000 | 46,514 synthesized, 54,306 standard cells in the final database without fill, decap and taps | 46,514 and 54,048 |
| Throughput | 45 Gb/s a lane | one group per 89 `lclk` (45 Gb/s a lane) | same |
| Latency, input register to lane pins | at most 156 `lclk`, the same after every reset | 102 in the workload; the same after every reset in the bench runs `latency` and `latency_phase` | same |
| Setup at SS | slack not negative | +11.3 ps | +6.1 ps |
| Hold at SS, TT, FF, both modes | slack not negative | +5.0 ps worst (shift, SS) | +6.1 ps (FF) |
| Clock insertion at SS | 330 to 350 ps mean, every domain | `lclk` 334.4, `dclk` 341.5, `aclk` 338.5, `wclk` 338.7 ps | 341.6, 339.2, 340.4, 340.7 ps |
| Skew, spread | 80 ps a domain, `lclk`, `dclk`, `aclk` within 30 ps | skew 46.9, 25.3, 23.7, 44.9 ps at SS; spread 7.1 ps at SS, 9.7 at TT, 14.5 at FF | skew 64.2, 59.8, 24.5, 43.4 ps; spread 2.4, 7.2, 11.7 ps |
| Signal slew | 0.32 ns (Liberty) | no pin over the limit in either mode, worst 0.298 ns at SS | 0.298 ns |
| Clock slew at TT | 60 ps | 50.5 ps worst | 50.6 ps |
| Hold-fix cells | at most 8% of cell area | 2.04% | 1.91% |
| SLVT share | at most 28% of instances | 19.6% | 20.7% |
| Outline, utilization | 2:1, 50%, 32,900 to 33,100 um2 | 257.04 x 128.52 um (33,034.8 um2), 48.4% | 48.1% |
| Static IR drop | 2.5% per rail in the block, SRAM at 4 mW | 2.27% on the worse rail (15.9 mV, `VDD`) | 2.27% |
| Routing | signals on M1 to M7 | routing, DRC (deck on 68 of 338 windows) and LVS pass, no router violation | same |
| Power | reported | 160.9 mW on the workload (estimate) | 160.7 mW |

The worst paths are in `runs/040-worst-paths.txt` and `runs/032-worst-paths.txt`.

## Open

- The lane edge margin check reads the `wclk` path shared by the two compared first stages at one derate (as clock reconvergence pessimism removal does). Read at the extremes, release 1.1's |d| at SS would be 155.2 and 143.0 ps (runs 038 and 040), the first over the 150 ps bound. Run 041 traced the offset's shift from the clock stage to the final routes to the ECO stage's aim, which pads `dclk` (+30.4 ps at the frame flop) and not `lclk`. The head's clock stage allows for it (run 042), and in run 043 |d| read at the extremes is at most 137.0 ps.
- Run 043's worst setup path at SS (+14.8 ps, `samples.hold_data[146]_reg` to `samples.entry[914]_reg`) passes `hold11081` and `hold12338` (`HB4xp67`). No endpoint behind them needs them on the final routes: the worst hold slack behind them is +46.1 and +80.9 ps at FF, against their 35.8 and 45.9 ps of delay. The ECO stage's judge did not size them, and it logs no path that it left. Release 1.1's worst path carries no hold cell.
- The shift constraints give no hold check at the D pins of the lane start synchronizers' first stages and of the lane FIFO read registers from their entries. Their proof is that chain flops store their scan input while `scan_en` is high; the gate-level shift test compares every chain's output with its input, which a chain flop that stored D would break. A capture cycle can race there, and the integration notes ask the test program to mask those flops. `sclk` reaches the `wclk` registers 86 to 113 ps after the others at SS (run 034). A balanced `sclk` distribution brought the spread to 35 ps at global route but moved the shift hold misses to the ports and the sample buffer, and was not kept (run 036).
- The ECO stage's detailed route stops with DRT-1231 on a scan-enable pin of a net that no edit touched and routes again (runs 019 to 043). In runs 034 and 038 no new or resized cell lay within 3 um of the pin, and the router's pin access had given every pin an access point, so the stop does not come from where the new cells are placed; its cause inside the router was not found. In run 034 the apply route then stalled at 194 violations for 61 passes (30 minutes) before the cleaning session cleared them; in run 038 it went 321, 23, 7, 0 and the stage took 29.5 minutes, in run 040 353, 22, 7, 0 in 28.6 minutes, and in run 043 it stayed at 166 for most passes, and the stage took 48 minutes.
- A reset of `lclk`, `dclk` and `aclk` together decides the lane edge again, and at a `wclk` phase on the detector's threshold the latency can then move by one cycle unless software restores the edge through `CONTROL.lane_edge`.
- The two falling-edge flops of the lane edge detector are not on a scan chain.
- The lane FIFOs have no slip detection.
- The SRAM has a typical view only, so SRAM paths at SS and FF and the SRAMs' power are estimates.
- The DRC deck ran on 68 of the die's 338 windows, and the markers in 17 rules that stock blocks break too were not judged (43,824 in runs 038 and 040).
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
