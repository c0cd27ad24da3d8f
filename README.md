# Fansipan-VAA

Fansipan-VAA is the virtual aperture assembler of an automotive 4D imaging radar SoC. For each
range-Doppler cell it takes the 192 virtual channels of a 12-transmit, 16-receive
time-multiplexed array, removes each transmit slot's Doppler phase, applies channel
calibration, places the channels on a 64 x 4 azimuth-elevation grid, sums positions that
several channels share, predicts the empty positions from their neighbors, and streams the
filled grid to the angle-FFT engine, one cell every 256 cycles. The block is one flat level,
`fansipan_vaa`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros.

![Finished layout of run eco-10](doc/images/final_layout.png)

Finished layout of run eco-10, the post-route ECO of release 1.4's build (RTL of commit
658c753, flow of commit de11c4a), a 219.834 x 100.170 um core, drawn from its DEF by
`make layout-image`. Ingress is blue, predictor orange, window red, output packer purple, grid
writer and reader green, register port brown, macros dark grey, and fill, taps and the flow's
buffers light grey.

**Status: release 1.4 is signed off. One `make signoff` gave SIGNOFF PASS and every one of
the project's own checks passed on its database.** Release 1.4 is the layout of release 1.3's RTL
with a mended clock tree stage (section Release 1.4). Its whole sign-off run (signoff-10, on
the files of commit fd3def8, recorded in runs/signoff.csv) ended `SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen,
antenna, levels, faults, record`, with the
rebuilt check passing on the committed views, and the release run on commit 40ec254 ended
`SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels,
faults`, with `rebuilt` and `record` among the passed checks (runs/release_1_4.rst).
Setup, hold, clock and signal slew, DRC, LVS, IR drop, power, throughput, coverage and
mutants pass at every corner in both modes, and the project's own checks pass on the same
database. The stream port registers arrive from -19.1 to +17.7 ps of the mean core_clk
arrival at SS, against the specification's 30 ps (Clock structure; Budgets).

After release 1.4 the testbench's saturated run gained core resets against a clipped
prediction (commit d5b9430; runs/mutants.rst, A lost reset outside the draw); the RTL and the
flow did not change. A second build of the whole flow from an empty build folder (runs
synth-11 to eco-11, commit e41a0ca, same thread counts) and its whole sign-off run with that
testbench (signoff-11, `make signoff SIGNOFF_ARGS=--record`) ended `SIGNOFF PASS
fansipan_vaa: 29 passed`, with every own check passing, the rebuilt check passing on the
committed views of eco-10, every sign-off figure equal to signoff-10's (runs/signoff.csv
unchanged by the record), and the layout picture drawn from eco-11's DEF byte-equal to the
one above. The release run was not repeated on this testbench.

Known weaknesses of this state:

- The clock tree stage's port register limits were derived from the moves of eco-5 and
  eco-6, from its estimate to sign-off's extraction. Later builds moved some registers
  further (copies on the trunk-register root net up to +12.4 ps on eco-7, trunk-register
  leaves up to 12.6 ps toward the early side on eco-10), on registers that were far from the
  limits. The limits were not derived again, and only the routed check decides.
- Setup has +18.6 ps at SS, inside the predictor's products. Hold has +11.0 ps at FF, on a
  scan input into its first flop (release 1.3: +14.7 ps). `signoff help closing` notes that
  flat timing at a chip's top read hold inside an ASAP7 block 4 to 6 ps worse than the block
  alone.
- IR drop has little margin: 2.985% on VDD and 2.957% on VSS against 3%. The figures use the
  locked macro power, 3 mW for every instance of `fakeram7_256x32`, because sign-off adds
  macro power by master and that master serves the six grid planes (2 mW each in the
  specification) and the cosine/sine table (3 mW), so each plane is counted 1 mW high. The
  drop at 2 mW per plane was not measured on eco-10.
- Release 1.4 was first built from release 1.3's build folder (eco-10). A second build
  from an empty build folder at the same thread counts (eco-11) gave views that pass the
  rebuilt check against eco-10's, equal sign-off figures and a byte-equal layout picture;
  the stage databases and GDS of the two builds were not compared, since eco-10's build
  folder was not kept on this machine. Release 1.2 showed two builds equal at every stage
  at these thread counts. A build at another thread count may give another
  layout, which the rebuilt check would read as a difference.
- The ingress does not know the gap list, so a clipped channel that the channel table maps
  to a position that the gap table also lists sets `STATUS.SATURATED`, although the
  prediction replaces that position's plane sum. A clip of a channel that a later channel of
  the same cell overwrites also sets it (interface, Saturation flag).
- The saturated run's core resets against a clipped prediction are timed from a pass
  without reset, on the premise that the block's timing after a reset and an enable repeats
  for the same cell. A last pass without reset checks that premise, but only for the one
  output beat that the passes are timed from.
- The Liberty models of releases 1.3 and 1.4 were not held against the models of the
  release before them entry by entry.
- The ECO reroutes nets whose wiring ends on a pin at a GCell line away from the pin's access
  point (18 on eco-10), which removed the router's DRT-1231 stops of earlier releases: eco-10
  routed on its first attempt. The check reads only each pin shape's preferred access point,
  so the retry loop of `flow/eco.sh` stays for a stop that it does not foresee.
- Signal slew misses of the routed database are closed by the ECO (7 buffers in 6 nets on
  eco-10) and not at their cause, since placement's repair sets no fanout limit.
- Sign-off's mutation run still lists survivors 19 and 93 (18 and 93 in release 1.2, the
  same mutants under new numbers). The project's formal checks cover them, and the step that
  joins the three proven parts for mutant 19 is an argument, not a tool run.

## Targets and results

Figures are from run eco-10 and its sign-off run signoff-10, on the RTL of commit 658c753
and the flow of commit de11c4a, unless the run column says otherwise. The second build's
sign-off run signoff-11 (eco-11, testbench of commit d5b9430) gave the same figures.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS, 30 ps uncertainty (120 ps on cfg_clk) | slack >= 0 | +18.6 ps | signoff slack on eco-10 |
| hold at SS and FF, 8 ps | slack >= 0 | +11.0 ps worst over all corners (FF) | signoff slack on eco-10 |
| clock slew at registers (ASAP7) | at most 60 ps at TT | 42.3 ps, 0 of 4,380 pins over | signoff clocks on eco-10 |
| signal slew | at most 0.32 ns | 0.275 ns worst (FF) | signoff electrical on eco-10 |
| DRC and LVS | no error beyond a stock block's | drc (on the 51 of 253 windows that signoff samples) and lvs pass | signoff on eco-10 |
| static IR drop | at most 3% per rail | 2.985% on VDD, 2.957% on VSS (estimate: macro power is Liberty's plus the locked 3 mW per instance) | signoff ir on eco-10 |
| power on the workload | reported | 67.4 mW at TT from 46,530 to 48,322 ns of the workload run (estimate, as above; 27 mW of it is the macro allowance) | signoff power on eco-10 |
| clock insertion and port-register skew at SS | below 300 ps, below 30 ps | mean 274.6 ps; stream port registers from -19.1 to +17.7 ps of the mean; skew 92.2 ps | checks/clock_tree.tcl on eco-10 |
| SLVT share | at most 25% of cells | 5.61% (3,649 of 65,078 cells) | checks/slvt_share.tcl on eco-10 |
| routing | signals on M1 to M7, no overflow | no overflow, 0 router violations, routing check passes | groute-10, eco-10, signoff routing |
| predictor loop | at most 4 cycles | 4 register stages | checks/predictor_loop.tcl on the synthesized and the eco-10 netlist |
| throughput | 256 cycles per cell | 256 | signoff bench on eco-10 |
| outline | 2.2:1 at 52% starting utilization | 219.834 x 100.170 um core (2.195), 52.0%; die 23,422 um2 within the locked 23,400 to 23,444 | floorplan of commit 5a81d4c, signoff goals on eco-10 |
| size | about 50,000 placed cells | 48,943 of the 100,000 planned by sign-off's count, 55,024 synthesized | signoff size on eco-10 |
| coverage | 90% of lines and branches | 100% of 494 lines, 100% of 179 branches | signoff coverage on eco-10 |
| mutants | 85% of all (26 of 30), 70% in control (14 of 20) | 29 of 30, 19 of 20; `make mutant-equivalence` proves survivor 93 equivalent at the ports, and shows survivor 19 unobservable with scan_en low in three proven parts joined by argument (runs/mutants.rst) | signoff mutants on eco-10 |

The project's own checks ran on the same database in the same `make -k signoff`: the scan
shift simulation on the eco-10 netlist (34 items passed), the four-state reset simulation in
Icarus on the RTL (64 passed) and on the eco-10 netlist (65 passed), the predictor loop on the
synthesized and on the eco-10 netlist (passed), the floorplan and scan check (25 passed, 1
skipped because the starting utilization is judged on the floorplan database), the SLVT
share (passed), the utilization and unit regions (7 passed, 3 skipped because the flow
dissolves the unit groups before legalization), and the clock tree check (3 passed).
`make mutant-equivalence` passed its 7 items on the RTL of 658c753, which release 1.4 did
not change; it was not run again for release 1.4.

The window report (`make window-report`) on eco-10 with the sign-off run's SS parasitics gives
16,751 window cells (1,536 flops) in a 105.0 x 79.4 um box, from (33.26, 2.16) to
(138.29, 81.54) um, and +383.7 ps from a window read to the multiplier registers at SS.

The window is built with `WINDOW_COLUMNS` = 12, the smallest allowed, because even that lands
above 50,000 placed cells (runs/window_columns.rst).

## Release 1.4

Release 1.4 lays out release 1.3's RTL again from the clock tree stage on, with one change
to that stage (flow/cts.tcl, de11c4a). Its late step moves late port registers onto copies
of the buffer above their leaf, and those copies load the net that feeds that buffer. On
release 1.3 they hung six `BUFx16f` inputs on one output packer clock gate, an `ICGx4`, and
its registers reached +30.01 ps against the 30 ps budget. The stage now sizes each driver
whose net gains copies to the weakest master of its family at which its copies' registers
meet the stage's limit, and stops with an error when a port register stays outside a limit
(specification, Repair margins). In run cts-10 that gate became an `ICGx5p33DC`, and the
routed stream port registers lie from -19.1 to +17.7 ps of the mean (runs/release_1_4.rst).

Pins, pin order, outline, ports, port budgets, placement and scan chains are those of
release 1.3. The clock tree, the routing and the ECO's buffers changed, so a chip takes the
LEF abstract, Liberty models, netlist, GDS and SPEF anew.

## Release 1.3

Release 1.3 changes the RTL in two ways and lays the block out again from it:

- `STATUS.SATURATED` (bit 12, write 1 to clear) sets when a rotation sum, gain result, plane
  sum or tap sum of a cell whose grid leaves the block lies outside -32768..32767 before it
  is clamped (specification, Saturation flag; interface, STATUS).
- The register port's read data hold register has no reset, so a read acknowledged at the
  1st `cfg_clk` edge after `cfg_rst_n` falls carries its own value, and `cfg_rdata` shows only
  its last value or a hidden read's value until the 3rd edge clears it (interface, Resets).
  The `+test=cfg_reset` run sweeps the reset's fall over 352 points around a read's
  acknowledge; on the RTL before the mend it fails 176 of them (runs/release_1_3.rst).

Pins, pin order, outline, ports and port budgets are those of release 1.2, but every cell
was placed and routed again, so a chip takes every view anew. The block now has 4,379 scan
flops, with chains 0 to 10 of 274 flops and chains 11 to 15 of 273 (release 1.2: 4,370,
chains 0 and 1 of 274).

`STATUS.SATURATED` was first built as a functional ECO on release 1.2's layout (run
saturated-1, runs/saturated_eco.rst): eco/ holds its RTL and test patches, make rules and
ECO scripts, with design_saturated.json and signoff/fansipan_vaa_saturated.toml. That ECO
signed off OPEN with one routing violation and was not released. The new layout does not
need it, so none of it is part of the build or CI now; it runs at commit cbe2e7c, whose
README describes it. The ECO's patches do not apply to the present rtl/, which already holds
their change, and that ECO's RTL still clears the read data hold register.

## Release 1.2

Release 1.2 is commit 761a8b2. It rests on two builds of the flow of commit b80cad0, each in
its own clone from an empty build folder, whose stage outputs were the same files from
synthesis to the views. The views of build A were committed (af435e4); in build B, `make -k
signoff` passed with the rebuilt check equal on those views and every own check passing, and
`signoff run signoff/fansipan_vaa.toml --release` on 761a8b2 ended `SIGNOFF PASS fansipan_vaa:
30 passed; not applicable: frozen, antenna, levels, faults`, with the record check equal on all
18 figures (runs/release_1_2.rst).

Release 1.1 did not rebuild. Its views came from eco-7, which reused the placement of an
earlier build, and placement was not repeatable: OpenROAD's `optimize_mirroring` took nets of
equal length in an order set by memory addresses, so a clean checkout of release 1.1
mirrored 21,310 cells where that build had mirrored 21,309, and its `make signoff` failed the
rebuilt check (174 entries of the SS model and 114 of the FF model differed). The flow now
mirrors in a fixed order (flow/mirroring.tcl), takes database handles in name order in the
scan and clock tree stages, and writes the GDS without dates.

## Release 1.1

Release 1.1 is commit 917dc53. `signoff run signoff/fansipan_vaa.toml --release` on it ended
`SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults`, with
the record check equal on all 18 figures, on the database of eco-7 (runs/release_1_1.rst).
Its build reran the back end from the clock tree stage on, over the placement of the clean
rebuild behind release 1.0; it was not rebuilt from an empty build folder, and a clean
checkout of it does not rebuild its views (Release 1.2).

## Release 1.0

Release 1.0 is commit 40bfae6. Its run from a clean checkout with an empty build folder rebuilt
every stage to the ECO's GDS (commit 75a8de7, then d550d80 for the views of eco-6), ran `make
signoff` and then `signoff run signoff/fansipan_vaa.toml --release`, which ended `SIGNOFF PASS
fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults`. Its figures equal
those of eco-6 and signoff-6 (runs/release_1_0.rst). That release carries an open
port-register item (+32.2 ps against 30 ps): the project's own clock tree check failed it in
the same `make signoff`, and the release bars of `signoff` do not judge the project's own
pending rows. eco-7 closes that item.

## Hand-off views

`make views` writes the GDS, LEF abstract, netlist, SS and FF Liberty models, SPEF and SDC of
the ECO database into build/views/, and `make check-views` compares them. The abstract and the
two models in views/ are of run eco-10 (`make views-commit VIEWS_RUN=eco-10`, commit fd3def8),
where the check passed its 15 items, and sign-off's rebuilt check in signoff-10 found them equal
to the build's own views. Only one build of release 1.4 was made. Each Liberty model is written
in an OpenROAD session of its own corner, from the SDC less its driving cell. The integration
notes describe them.

## RTL freeze

RTL freeze was declared on the RTL of commit 02f6138. The back-end runs of releases 1.0 to 1.2
called for no RTL change. Release 1.3 changed the RTL twice, each for a reason named in its
commit message: `STATUS.SATURATED`, a change request (2262bc6), and the read data hold
register, for the failing cfg reset case of the bench (658c753). Release 1.4 did not change
the RTL. A later RTL change needs a
reason from a report, a review or a failing test. From freeze on, `make test`, and so CI, runs `signoff`'s coverage
check (90% of lines and branches).

The outline is fixed at freeze and did not change with releases 1.3 and 1.4, in flow/floorplan.tcl and in the specification (Floorplan,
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
| eco/ | the functional ECO that first added `STATUS.SATURATED` on release 1.2's layout; outside the build and CI, it runs at commit cbe2e7c |
| signoff/ | the sign-off configuration `fansipan_vaa.toml`, the ECO's configuration of cbe2e7c and their locked limits |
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
and the floorplan and scan check. A CI run (.ci/run from a fresh clone with an empty HOME) on
commit ed0b412 passed all 8 sections in 1010 s.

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
| `make check-clock-tree`, `make window-report` | the clock insertion and port-register check and the window report, on the ECO database and sign-off's SS parasitics |
| `make scan-shift`, `make reset-x`, `make reset-x-netlist` | the scan shift simulation through all 16 chains and the four-state reset simulation on the RTL and on the final netlist |
| `make mutant-equivalence` | the formal checks of surviving mutants 18 and 93 (`MUTANT_EQUIVALENCE_MUTANTS=control` runs observable controls, which must fail) |
| `make views-commit VIEWS_RUN=NAME` | checks the views and copies the abstract and the two Liberty models into views/ |
| `make layout-image` | draws a stage's DEF into build/flow/STAGE/fansipan_vaa.png (`IMAGE_STAGE=final`) |
| `runs/stage_hashes.sh [BUILD]` | prints the content hash of each stage's output in a build folder, to compare two builds with diff |
| `runs/port_timing.py build/signoff/fansipan_vaa` | groups sign-off's port-path slacks by port group, as in the integration notes |

Each stage reruns only when the content of one of its inputs changes. The released views were
built with `make eco THREADS=8` (the placement stages always at `PLACE_THREADS=8`); two such
builds give the same files, and a build at another thread count was not tried and may give
another layout, which sign-off's rebuilt check would then read as a difference.
