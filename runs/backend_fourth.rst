Fourth back end: the copied-buffer clock tree, routed and signed off
====================================================================

This record covers two builds of the flow of commit c66f083 (unchanged up to commit 75a8de7),
whose clock tree step puts the late port registers onto copies of their parent buffer
(runs/backend_third.rst, cts-5). Both ran at 8 threads, side by side on the 15-core machine.

* **eco-5** continued the cts-5/groute-5 database of runs/backend_third.rst in a clone of
  commit 75a8de7 whose build folder was seeded with that run's stages up to global route
  (the stage stamps hash their inputs' content, and all matched). It ran detailed route,
  fill and GDS (droute-5, final-5) and the ECO (eco-5), and was signed off as signoff-5.
* **eco-6** is the rebuild from a clean clone of commit 75a8de7 with an empty build folder,
  ``make eco THREADS=8`` from synthesis to the ECO's GDS. It is the run of record: its views
  are committed, and sign-off run signoff-6 and the release run judged it.

Clock slew at TT
----------------

The open item of eco-4 was clock slew at TT: 102.7 ps on 75 of 4,371 register clock pins
against 60 ps, on three nets that the late-register step of cts-4 had loaded. With the copied
buffers, sign-off's clocks check on eco-5 read::

   PASS  clocks       16 of 16 items passed
   slew/func/TT: 51.706 ps (at most 60), ingress/stage5_sample[31]$_DFF_P_/CLK; 0 of 4371 pins over

The worst pin is on the ingress leaf that the cts-5 estimate had put at 65 ps. The
port-register skew items at SS, TT and FF pass as well (core_clk 32.8 ps at SS against 50 ps).
The row ``fansipan_vaa:clocks:slew/*/TT`` was removed from signoff/pending, which is now
empty.

Detailed route, fill and ECO
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5 (seeded from groute-5)
     - eco-6 (clean checkout)
   * - detailed route
     - 8 iterations to 0 violations, 85 min
     - 8 iterations to 0 violations, 80 min
   * - setup / hold at SS after fill (flow's extraction)
     - +18.8 / +0.6 ps
     - +15.5 / +0.9 ps
   * - hold at FF after fill (flow's extraction)
     - +1.8 ps
     - +2.5 ps
   * - ECO repair (one round each)
     - 3 slew and 27 hold buffers; 30 cells changed, 371 nets unrouted
     - 2 slew and 26 hold buffers; 28 cells changed, 326 nets unrouted
   * - ECO router restarts on DRT-1231
     - 2 (attempt 3 routed, 45 min)
     - 3 (attempt 4 routed)
   * - ECO's own timing on sign-off's extraction, SS setup / hold
     - +19.16 / +31.53 ps
     - +16.02 / +30.26 ps
   * - ECO's own timing, FF hold
     - +4.79 ps
     - +5.46 ps
   * - whole ``make eco`` from its first stage
     - 134 min (from detailed route)
     - 131 min (from synthesis)

Both detailed routes and ECOs ran while the other build was also running, so their times
are longer than those of a build alone (droute-3: 67 minutes).

The two builds are not identical. Placement of eco-6 mirrored 21,309 instances where the
earlier rebuild's placement (the source of cts-5) mirrored 21,310 (DPL-0020), from stage
inputs with the same content at the same thread count, and the HPWL differs by 0.1 um. The
clock tree and global route logs of eco-6 are otherwise equal to those of cts-5 and groute-5
(mean 264.7 ps, port registers -22.6 to +24.2 ps, setup +10.4 ps, hold +35.0/+13.3 ps, 65,582
cells, no overflow), and the figures part only from detailed route on, by a few picoseconds.
Placement is therefore not bit-repeatable at a fixed thread count on this machine; this is
listed as a weakness in the README.

Sign-off of eco-5 (signoff-5)
-----------------------------

``make signoff THREADS=6 SIGNOFF_THREADS=6`` ran on eco-5 with its own views (written by
``make views VIEWS_RUN=eco-5`` and committed in that clone only, not on main)::

   SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +19.2 ps (ingress/stage7_gain[7] to ingress/stage8_real_product[30] at SS), hold +9.0 ps
(s_axis_tdata[50] to ingress/beat_data[50] at FF), signal slew worst 0.260 ns against
0.32 ns, IR drop 2.49% (VDD) and 2.47% (VSS), power 60.64 mW at TT (estimate), 48,951 cells by
sign-off's count, cell area 7,834 um2, wire 378,160 um. Its runs/signoff.csv stayed in that
clone (commit e02ea7e there). The project's own checks that followed passed except the clock
tree check's port-register item, +32.8 ps against 30 ps, the same miss as on eco-6 below. eco-5 is a check that the flow change closes the item; the views and figures on main
are those of eco-6.

Sign-off of eco-6 (signoff-6) and release
-----------------------------------------

``make views-commit VIEWS_RUN=eco-6`` wrote the LEF abstract and the SS and FF Liberty
models of eco-6 (check-views: 15 passed), committed with the emptied pending list as
d550d80. ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` then ran on the
same build::

   PASS  clocks       16 of 16 items passed, 324 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (signoff-6 on eco-6)
     - value
   * - setup at SS
     - +16.0 ps, ingress/stage7_gain[7] to ingress/stage8_real_product[30]
   * - hold, worst corner
     - +9.7 ps at FF, s_axis_tdata[50] to ingress/beat_data[50]
   * - clock slew at TT
     - 52.9 ps at ingress/stage5_sample[31], 0 of 4,371 pins over 60 ps
   * - port-register skew (sign-off's item, core_clk at SS)
     - 32.2 ps against 50 ps
   * - signal slew, worst pin
     - 0.284 ns at FF against 0.32 ns
   * - IR drop
     - 2.49% (VDD), 2.47% (VSS)
   * - power at TT, steady workload window 46,530 to 48,322 ns
     - 60.64 mW (estimate: the macros have a typical, Liberty-only view)
   * - cells (sign-off's count, buffers and ties aside) / placed
     - 48,951 / 65,610
   * - cell area / wire
     - 7,833.6 um2 / 378,099 um, 0 router violations

The project's own checks ran in the same ``make signoff`` (``make -k``): scan shift 34
passed, four-state reset 64 (RTL) and 65 (eco-6 netlist) passed, window report passed
(16,744 cells, 1,536 flops, box (33.64, 2.70) to (142.13, 90.45) um, +417.5 ps), predictor
loop on the synthesized and eco-6 netlists passed (4 stages), floorplan 25 passed and 1
skipped, SLVT 7.08%, utilization 7 passed and 3 skipped. The clock tree check failed one
item::

   PASS  core_clk mean insertion            mean 250.1 ps over 4292 register clock pins; limit 300
   INFO  core_clk insertion range           min 224.4 max 299.8 skew 75.4 ps
   FAIL  stream port registers              436 registers from -22.4 to +32.2 ps of the mean, deviation 32.2 ps; limit 30

The ten registers over 30 ps (+31.6 to +32.2 ps) are the output packer's ungated trunk
registers ``entry_valid[0..5]``, ``free_beats[0..2]`` and ``beat_credit``, on leaves 18 and
19 of the trunk register tree (``clkbuf_leaf_18_core_clk_trunk_regs``,
``clkbuf_leaf_19_core_clk_trunk_regs``, BUFx12 SLVT, 10 and 11 loads), read by a listing
copy of the check in a scratch session. The late-register step of the clock tree stage
moves a port register only when its estimate there is more than 20 ps late; cts-5 estimated
all port registers within +24.2 ps, and routing made these about 8 ps later. eco-4 had met
the budget (+25.4 ps) with the older step that loaded the parent nets, at the cost of the
clock slew miss. The item stands in signoff/pending under the project's key
``port_register_skew``. The next attempt is to judge the late step against the measured
change from clock tree to routed database, as the setup margins are in the specification
(Budgets, Repair margins); it followed in runs/backend_fifth.rst (eco-7).

With CORNER=FF (not judged), the same check gave a core_clk mean of 173.1 ps (153.2 to
211.6 ps), port registers -15.0 to +21.9 ps, and cfg_clk 81.5 ps (79.4 to 84.7 ps).

The release run on commit 40bfae6 (``signoff run signoff/fansipan_vaa.toml --release``) on
the same build ended ``SIGNOFF PASS fansipan_vaa: 30 passed``, with the record check equal on
all 18 figures (runs/release_1_0.rst).

What was not run
----------------

The signal slew misses that the ECO repairs (2 and 3 pins here, 35 window pins on final-4,
behind a placement repair buffer with many loads) are still closed by the ECO rather than at
their cause: placement's repair sets no fanout limit, because neither Liberty nor the SDC
gives one. The DRT-1231 restarts of the ECO router cost 15 to 45 minutes each and were not
investigated beyond the script's restart.
