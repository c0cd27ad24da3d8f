# Fansipan-VAA

Fansipan-VAA is the virtual aperture assembler of an automotive 4D imaging radar SoC. For each
range-Doppler cell it takes the 192 virtual channels of a 12-transmit, 16-receive
time-multiplexed array, removes each transmit slot's Doppler phase, applies channel
calibration, places the channels on a 64 x 4 azimuth-elevation grid, sums positions that
several channels share, predicts the empty positions from their neighbors, and streams the
filled grid to the angle-FFT engine, one cell every 256 cycles. The block is one flat level,
`fansipan_vaa`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros.

![Finished layout of run eco-3](doc/images/final_layout.png)

Finished layout of run eco-3, the post-route ECO on run final-2 (back-end scripts of commit
3504476, ECO scripts of commit 3f5c25e), a 219.834 x 100.170 um core, drawn from its DEF by
`make layout-image`. Ingress is blue, predictor orange, window red, output packer purple, grid
writer and reader green, register port brown, macros dark grey, and fill, taps and the flow's
buffers light grey.

**Status: not signed off.** One whole sign-off run, in both modes (`func`, `shift`) at every
corner, was made on the database and GDS of run eco-3 and recorded in runs/signoff.csv
(runs/signoff_eco.rst). It passed 27 checks and left one open: setup at SS misses by 0.48 ps
on 1 of 9,328 endpoints, a multiplier stage of the predictor, which stands in signoff/pending.
The run before the ECO, on final-2, had also missed clock slew on one pin and signal slew on 18
(runs/signoff_second.rst), and the ECO closed both (runs/eco_second.rst).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS, 30 ps uncertainty (120 ps on cfg_clk) | slack >= 0 | -0.48 ps on 1 of 9,328 endpoints (missed) | signoff slack on eco-3 |
| hold at SS and FF, 8 ps | slack >= 0 | +14.2 ps worst over all corners | signoff slack on eco-3 |
| clock slew at registers (ASAP7) | at most 60 ps at TT | passes on all 4,371 clock pins | signoff clocks on eco-3 |
| signal slew | at most 0.32 ns | passes | signoff electrical on eco-3 |
| DRC and LVS | no error beyond a stock block's | drc (on the 51 of 253 windows that signoff samples) and lvs pass | signoff on eco-3 |
| static IR drop | at most 3% per rail | ir passes (estimate: macro power is Liberty's plus the stated figures) | signoff ir on eco-3 |
| power on the workload | reported | 47.8 mW (estimate, as above) | signoff power on eco-3 |
| clock insertion and port-register skew at SS | below 300 ps, below 30 ps | 338 ps mean insertion (missed), port registers up to 39.6 ps before the mean by the flow's estimate (missed); signoff's port-register items pass | cts-2, commit 3504476 |
| SLVT share | at most 25% of cells | 5.5% | groute-2, commit 3504476 |
| routing | signals on M1 to M7, no overflow | no overflow, 0 router violations, nothing on M8 and M9 | groute-2, droute-2 |
| predictor loop | at most 4 cycles | 4 register stages | checks/predictor_loop.tcl on the netlist of commit 140a371 |
| throughput | 256 cycles per cell | 256 | signoff bench on eco-3 |
| outline | 2.2:1 at 52% starting utilization | 219.834 x 100.170 um core (2.195), 52.0% | floorplan of commit 5a81d4c, signoff goals on eco-3 |
| size | about 50,000 placed cells | 67,345 after global route, 55,024 synthesized | groute-2, signoff size on final-2 |
| coverage | 90% of lines and branches | 100.0% lines, 100.0% branches | signoff coverage on eco-3 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants on eco-3 |

The window report (`make window-report`) on the ECO database eco-3 with the sign-off run's SS
parasitics gives 16,852 window cells (1,536 flops) in a 147.8 x 80.2 um box, from (48.76, 2.16)
to (196.56, 82.35) um, and +407.5 ps from the window slots to the multiplier registers.

The window is built with `WINDOW_COLUMNS` = 12, the smallest allowed, because even that lands
above 50,000 placed cells (runs/window_columns.rst).

## Hand-off views

`make views` writes the GDS, LEF abstract, netlist, SS and FF Liberty models, SPEF and SDC of
the ECO database into build/views/, and `make check-views` compares them. Built from run eco-3,
the check passed its 15 items. eco-3 is not signed off (one setup endpoint misses by 0.48 ps),
so these views are the best to date rather than signed-off ones. The integration notes
describe them.

## RTL freeze

RTL freeze is declared on the RTL of commit 02f6138: rtl/ has not changed since then. The back-end
runs since (final-1 and later) called for no RTL change, as their misses lie in the clock tree,
repair and routing. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message. From freeze on, `make test`, and so CI, runs `signoff`'s coverage
check (90% of lines and branches).

The outline is fixed at freeze, in flow/floorplan.tcl and in the specification (Floorplan,
Outline): a **core of 219.834 x 100.170 um** and a **die of 224.154 x 104.490 um**, computed from
the frozen netlist's 6,733 um2 of cells after scan replacement plus 4,716 um2 of macros, at 52%
starting utilization and a 2.2:1 rectangle (2.195 after rounding to rows and sites).

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM macro models |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | model tests, generated cases (tests/cases/) and unit testbenches |
| constraints/ | the SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| checks/ | the project's own checks (floorplan, scan, SLVT, utilization, predictor loop) |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | the run table (runs/runs.csv) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS
from one whole run counts as signed off), and Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and docutils,
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is `make test`, which CI (.ci/run) calls after installing what it needs. It
runs the model tests, the check of the generated cases, the documents' check, the unit
benches, `signoff run signoff/fansipan_vaa.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its sanity assertions, `signoff run --early` on that database,
and the floorplan and scan check.

| command | what it does |
| --- | --- |
| `make model` | regenerates tests/cases/ from the reference model |
| `make unit` | builds and runs the unit testbenches |
| `make bench` | runs the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | runs the flow to that stage in build/flow/ |
| `make cts`, `make groute`, `make droute`, `make finish`, `make gds` | the back end, from the stitched placement to GDS |
| `make checks` | runs the project's checks on the latest databases |
| `make views`, `make check-views` | writes the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC) into build/views/ from the ECO database, and checks that they agree |
| `make eco` | the post-route ECO on the routed database and sign-off's parasitics, to its own GDS |
| `make signoff` | rebuilds everything to the ECO's GDS, runs `signoff` on it and then the project's own checks; `SIGNOFF_STAGE=final` judges the routed database before the ECO, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make layout-image` | draws a stage's DEF into build/flow/STAGE/fansipan_vaa.png (`IMAGE_STAGE=final`) |

Each stage reruns only when the content of one of its inputs changes.
