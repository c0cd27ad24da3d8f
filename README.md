# Fansipan-VAA

Fansipan-VAA is the virtual aperture assembler of an automotive 4D imaging radar SoC. For each
range-Doppler cell it takes the 192 virtual channels of a 12-transmit, 16-receive
time-multiplexed array, removes each transmit slot's Doppler phase, applies channel
calibration, places the channels on a 64 x 4 azimuth-elevation grid, sums positions that
several channels share, predicts the empty positions from their neighbors, and streams the
filled grid to the angle-FFT engine, one cell every 256 cycles. The block is one flat level,
`fansipan_vaa`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine SRAM macros.

![Finished layout of run eco-8](doc/images/final_layout.png)

Finished layout of run eco-8, the post-route ECO of release 1.2's build A (flow of commit
b80cad0, built from an empty build folder), a 219.834 x 100.170 um core, drawn from its DEF
by `make layout-image`. Ingress is blue, predictor orange, window red, output packer purple,
grid writer and reader green, register port brown, macros dark grey, and fill, taps and the
flow's buffers light grey.

**Status: release 1.2 is signed off; release 1.3 is open (one routing violation).** Release 1.3
adds `STATUS.SATURATED` (bit 12) as a functional ECO on release 1.2's layout, under a sign-off
configuration of its own, `fansipan_vaa_saturated` (section Release 1.3). Its whole sign-off run
on the ECO database of run saturated-1 ended `SIGNOFF OPEN fansipan_vaa_saturated (not signed
off): 29 passed; open: routing; not applicable: antenna, levels, faults, record`, with frozen,
equiv, rtl and rebuilt among the passed checks. The open item is one M2 spacing violation at a
pin of the gap table, listed in signoff/pending. The release run of release 1.3 (a clean `make
signoff` and `--release` on both configurations) has not been run.

Release 1.2 stays as released. Two builds of the release flow, each from an empty build
folder, gave the same files at every stage from synthesis to the ECO's GDS and the hand-off
views (runs/release_1_2_hashes.txt). The whole sign-off run on build B (signoff-8, on commit
af435e4, recorded in runs/signoff.csv) ended `SIGNOFF PASS fansipan_vaa: 29 passed; not
applicable: frozen, antenna, levels, faults, record`, with the rebuilt check passing on the
views committed from build A, and the release run on commit 761a8b2 ended `SIGNOFF PASS
fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults`, with `rebuilt` and
`record` among the passed checks (runs/release_1_2.rst). Setup, hold, clock and signal slew,
DRC, LVS, IR drop, power, throughput, coverage and mutants pass at every corner in both modes,
and the project's own checks all pass on the same database, the clock budgets of the
specification (Clock structure; Budgets) among them: the stream port registers arrive from
-22.7 to +20.8 ps of the mean core_clk arrival at SS, against 30 ps.

Known weaknesses of this state:

- Release 1.3's ECO database (saturated-1) keeps one M2 spacing violation of `gap_rdata[44]`
  against the gap table's east pin edge (x = 208.50 um). The copied read-data gate of STATUS
  bit 12 that this net now reaches lies west of the macro, and three routes (the patch step
  and two repair rounds) each left the violation at another place along the macro's edge.
  Routing the neighbour pins' nets again with it (round 2) did not cure it.
- Release 1.3 meets setup by only +1.4 ps at SS (release 1.2: +25.5 ps). The worst paths run
  from the predictor's product registers, which now also drive the copied sums of the
  saturation flag, into `predict_data`. Hold is +15.3 ps (FF).
- Held against release 1.2's Liberty models, release 1.3's clock-to-output of
  `m_axis_tvalid` grew by 37.5 ps at SS (16.1 ps at FF); its cause was not traced. Sign-off
  still meets the port budgets.
- The ingress does not know the gap list, so a clipped channel that the channel table maps
  to a position that the gap table also lists sets `STATUS.SATURATED`, although the
  prediction replaces that position's plane sum (specification, Saturation flag).
- The base database of release 1.3's ECO in this work was a copy of release 1.2's build A
  folder, whose 37 stage hashes equal runs/release_1_2_hashes.txt after the views' SDC order
  fix. A clean build of the base with the ECO on top has not been run.
- IR drop has little margin: 2.98% on VDD and 2.95% on VSS against 3%. The figures use the
  locked macro power, 3 mW for every instance of `fakeram7_256x32`, because sign-off adds
  macro power by master and that master serves the six grid planes (2 mW each in the
  specification) and the cosine/sine table (3 mW); each plane is thus counted 1 mW high. The
  drop at 2 mW per plane was not measured on eco-8 (on eco-7 it was 2.49% and 2.47%).
- The clock tree stage's port-register limits rest on the moves measured on eco-5 and eco-6,
  and were not derived again from eco-8. On eco-8 the stream port registers reach +20.8 ps of
  the mean at SS, 9.2 ps inside the budget.
- Repeatability is shown for two builds at the same thread counts (`THREADS=8`, placement at
  `PLACE_THREADS=8`) on one machine, and up to global route also against two builds on
  another machine of the same kind. Detailed routing at another thread count was not tried
  and may give another layout, which would then fail the rebuilt check against the committed
  views.
- The ECO now reroutes nets whose wiring ends on a pin at a GCell line away from the pin's
  access point (22 on eco-8), which removed the router's DRT-1231 stop at
  `register_port/channel_wdata[52]` SI: eco-8 routed on its first attempt. The check reads
  only each pin shape's preferred access point, so the retry loop of `flow/eco.sh` stays for
  a stop that it does not foresee.
- Signal slew misses of the routed database (3 pins on final-8) are closed by the ECO and not
  at their cause, since placement's repair sets no fanout limit.
- Hold at FF has 13.0 ps left (s_axis_tdata[50] into ingress). `signoff help closing` notes
  that flat timing at a chip's top read hold inside an ASAP7 block 4 to 6 ps worse than the
  block alone.
- Sign-off's mutation run still lists survivors 18 and 93. The project's formal checks cover
  them, and the step that joins the three proven parts for mutant 18 is an argument, not a
  tool run.

## Targets and results

Figures are from run eco-8 (build B) and its sign-off run signoff-8, on the flow of commit
b80cad0, unless the run column says otherwise. Build A's stage outputs are the same files.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS, 30 ps uncertainty (120 ps on cfg_clk) | slack >= 0 | +25.5 ps | signoff slack on eco-8 |
| hold at SS and FF, 8 ps | slack >= 0 | +13.0 ps worst over all corners (FF) | signoff slack on eco-8 |
| clock slew at registers (ASAP7) | at most 60 ps at TT | 50.5 ps, 0 of 4,371 pins over | signoff clocks on eco-8 |
| signal slew | at most 0.32 ns | 0.273 ns worst (FF) | signoff electrical on eco-8 |
| DRC and LVS | no error beyond a stock block's | drc (on the 51 of 253 windows that signoff samples) and lvs pass | signoff on eco-8 |
| static IR drop | at most 3% per rail | 2.98% on VDD, 2.95% on VSS (estimate: macro power is Liberty's plus the locked 3 mW per instance) | signoff ir on eco-8 |
| power on the workload | reported | 67.7 mW at TT from 46,530 to 48,322 ns of the workload run (estimate, as above; 27 mW of it is the macro allowance) | signoff power on eco-8 |
| clock insertion and port-register skew at SS | below 300 ps, below 30 ps | mean 254.8 ps; stream port registers from -22.7 to +20.8 ps of the mean; skew 81.2 ps | checks/clock_tree.tcl on eco-8 |
| SLVT share | at most 25% of cells | 7.03% (4,625 of 65,750 cells) | checks/slvt_share.tcl on eco-8 |
| routing | signals on M1 to M7, no overflow | no overflow, 0 router violations, routing check passes | groute-8, eco-8, signoff routing |
| predictor loop | at most 4 cycles | 4 register stages | checks/predictor_loop.tcl on the eco-8 netlist |
| throughput | 256 cycles per cell | 256 | signoff bench on eco-8 |
| outline | 2.2:1 at 52% starting utilization | 219.834 x 100.170 um core (2.195), 52.0%; die 23,422 um2 within the locked 23,400 to 23,444 | floorplan of commit 5a81d4c, signoff goals on eco-8 |
| size | about 50,000 placed cells | 48,951 of the 100,000 planned by sign-off's count, 55,024 synthesized | signoff size on eco-8 |
| coverage | 90% of lines and branches | 100% of 463 lines, 100% of 173 branches | signoff coverage on eco-8 |
| mutants | 85% of all (26 of 30), 70% in control (14 of 20) | 29 of 30, 19 of 20; `make mutant-equivalence` proves survivor 93 equivalent at the ports, and shows survivor 18 unobservable with scan_en low in three proven parts joined by argument (runs/mutants.rst) | signoff mutants on eco-8 |

The project's own checks ran on the same database in the same `make -k signoff`: the scan
shift simulation on the eco-8 netlist (34 items passed), the four-state reset simulation in
Icarus on the RTL (64 passed) and on the eco-8 netlist (65 passed), the predictor loop on the
synthesized and on the eco-8 netlist (passed), the floorplan and scan check (25 passed, 1
skipped because the starting utilization is judged on the floorplan database), the SLVT
share (passed), the utilization and unit regions (7 passed, 3 skipped because the flow
dissolves the unit groups before legalization), and the clock tree check (3 passed).

The window report (`make window-report`) on eco-8 with the sign-off run's SS parasitics gives
16,745 window cells (1,536 flops) in a 108.5 x 88.0 um box, from (33.64, 2.70) to
(142.13, 90.72) um, and +417.1 ps from a window read to the multiplier registers at SS.

The window is built with `WINDOW_COLUMNS` = 12, the smallest allowed, because even that lands
above 50,000 placed cells (runs/window_columns.rst).

## Release 1.3 (open)

Release 1.3 adds `STATUS.SATURATED` (bit 12, write 1 to clear): it sets when a rotation sum,
gain result, plane sum or tap sum of a grid that leaves the block lies outside
-32768..32767 before it is clamped (specification, Saturation flag; interface, STATUS). It
enters release 1.2's layout as a functional ECO, so the repository holds two sign-off
configurations:

| configuration | RTL and testbench | database | committed views | built by |
| --- | --- | --- | --- | --- |
| `signoff/fansipan_vaa.toml` (release 1.2) | rtl/, tb/ as released | build/flow/eco/ (eco-8) | views/ | `make eco`, then `make views` |
| `signoff/fansipan_vaa_saturated.toml` (release 1.3) | copies in build/saturated/source/ with eco/*.patch applied | build/saturated/final/ | views/saturated/ | `make saturated-eco` on top of `make eco`, then `make saturated-views` |

`make signoff` builds both and signs off both, each with the project's own checks;
`make signoff-saturated` does the second alone. The ECO's configuration includes the locked
limits of its name, has a `[frozen]` table with release 1.2's eco-8 database as its start,
and keeps placement, pins, pin order, outline and clock tree, excepting only the 13 dead
gates that it removes and the 9 flops that it adds.

The ECO (eco/cones.tcl, eco/patch.tcl, eco/rounds.sh, runs/saturated_eco.rst) copies the
fan-in cones of the 9 new registers and of `register_port/read_hold[12]` from the patched
synthesis into a copy of the routed database: 2,695 gates (predictor 1,799, ingress 498,
grid reader 330, register port 67, top 1), because the clip conditions exist in the released
netlist only inside the saturators. The new flops are scan flops on clock leaves of their
own clocks (none is a stream port register), each in a chain of 273 flops, so chains 0 to
10 hold 274 and chains 11 to 15 hold 273. The layout picture of the ECO database is
doc/images/saturated_layout.png (drawn by `make saturated-layout-image` from run saturated-1).

Figures from the whole sign-off run on the ECO database of run saturated-1, against release
1.2 (signoff-8):

| figure | release 1.2 (eco-8) | release 1.3 (saturated-1) |
| --- | --- | --- |
| setup at SS | +25.5 ps | +1.4 ps |
| hold, worst corner (FF) | +13.0 ps | +15.3 ps |
| routing violations | 0 | 1 (open, signoff/pending) |
| IR drop VDD / VSS | 2.98% / 2.95% | 2.988% / 2.961% |
| power on the workload (TT) | 67.71 mW | 68.24 mW |
| clock slew at TT | 50.5 ps | 51.8 ps |
| signal slew, worst | 0.273 ns | 0.275 ns |
| cell area | 7,843.4 um2 | 8,168.5 um2 |
| wire length | 378,931 um | 407,188 um |
| cells added, removed, resized, moved (frozen) | | 2,737, 13, 30, 0 |
| nets rerouted (frozen) | | 10,804 |
| coverage, lines and branches | 100%, 100% | 100% of 495, 100% of 179 |
| mutants, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| throughput | 256 cycles per cell | 256 cycles per cell |

The ECO's goals (cells_added at most 3,400, cells_removed at most 13, cells_moved 0,
nets_rerouted at most 15,000, set from the patch's own figures) pass. The project's own checks all passed on the ECO database in the same make (`make saturated-checks`): the scan shift simulation with the ECO's chain report (34 items, every chain at its listed 273 or 274 flops), the four-state reset simulation on the patched RTL (64) and on the ECO netlist (65), the predictor loop on the patched synthesis and on the ECO netlist, the floorplan and scan check (25 passed, 1 skipped), the SLVT share (6.99%, 4,784 of 68,474 cells), utilization (58.5% of the core, 7 passed, 3 skipped), the clock tree check (mean 257.4 ps; stream port registers from -24.3 to +22.1 ps of the mean, against 30 ps), the window report (16,745 cells, +410.7 ps from a window read to the multiplier registers) and the formal checks of the surviving mutants on the patched RTL (7 passed). Run with the stitching stage's chain report instead, the scan shift check fails on the ECO database (4,370 flops listed for 4,379, and 18 chains one flop longer than listed), which is the case of review finding E3.

Not run for release 1.3: a clean `make signoff` from an empty build folder (the base
database came from a copy of release 1.2's build A folder), the release run with
`--release` on both configurations, and a second build of the ECO to show that it repeats.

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
two models in views/ are of run eco-8, build A (`make views-commit VIEWS_RUN=eco-8`, commit
af435e4), where the check passed its 15 items; sign-off's rebuilt check in signoff-8 found them
equal to build B's views, built from another empty build folder. Each Liberty model is written
in an OpenROAD session of its own corner, from the SDC less its driving cell. The integration
notes describe them.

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
| eco/ | release 1.3's functional ECO: the RTL and test patches, its make rules and its ECO scripts |
| signoff/ | the two sign-off configurations and their locked limits |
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
and the floorplan and scan check, then for release 1.3's patched copies the unit benches,
`signoff run signoff/fansipan_vaa_saturated.toml --only lock,design,bench,coverage,mutants`,
the patched synthesis and `signoff run --early` on it. A CI run (.ci/run from a fresh clone
with an empty HOME) on commit 87d7221 passed all 12 sections in 1,091 s.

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
| `make saturated-source`, `make saturated-synth`, `make saturated-unit` | applies eco/*.patch to copies in build/saturated/source/, synthesizes the patched RTL, and runs the patched unit benches |
| `make saturated-eco` | release 1.3's ECO on the eco database, in steps under build/saturated/ (patch, then repair rounds), kept as build/saturated/final/ |
| `make saturated-views`, `make saturated-views-commit SATURATED_VIEWS_RUN=NAME` | the ECO database's views in build/saturated/views/, and their copies in views/saturated/ |
| `make signoff-saturated`, `make saturated-checks` | `signoff` on the ECO's configuration and the own checks on its database, chain report, patched RTL and patched synthesis |
| `runs/stage_hashes.sh [BUILD]` | prints the content hash of each stage's output in a build folder, to compare two builds with diff |
| `runs/port_timing.py build/signoff/fansipan_vaa` | groups sign-off's port-path slacks by port group, as in the integration notes |

Each stage reruns only when the content of one of its inputs changes. The released views were
built with `make eco THREADS=8` (the placement stages always at `PLACE_THREADS=8`); two such
builds give the same files, and a build at another thread count was not tried and may give
another layout, which sign-off's rebuilt check would then read as a difference.
