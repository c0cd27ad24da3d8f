Fifth back end: port-register limits from the measured move to extraction
=========================================================================

The one open item of eco-6 was the project's own clock budget for the stream port registers:
+32.2 ps from the mean core_clk arrival at SS against the specification's 30 ps
(checks/clock_tree.tcl on eco-6, runs/backend_fourth.rst). This record covers the fix in the
clock tree stage (commit 1604f39), its trials, and the back end that carried it to sign-off
(eco-7, signoff-7).

Cause
-----

``runs/port_register_offsets.tcl`` lists every stream port register's clock arrival against
the core_clk mean at SS, either on the clock tree stage's own estimate (placement parasitics,
clock wires on M5) or on an extracted SPEF, and ``runs/port_register_drift.py`` compares two
listings. Run on the clock tree and ECO databases of eco-6 and eco-5, with sign-off's SS
extraction of each ECO database::

   eco-6: offsets before -22.6 to +24.2 ps, after -22.4 to +32.2 ps
     on copies of the late step: 285 registers, move -5.0 to +0.8 ps
     on the tree's leaves and delay buffers: 151 registers, move -2.4 to +8.1 ps
     clknet_leaf_19_core_clk_trunk_regs 8 +24.0..+24.2 +7.6..+8.1
     clknet_leaf_18_core_clk_trunk_regs 2 +23.8..+23.9 +7.8..+7.9
   eco-5: offsets before -22.6 to +24.2 ps, after -21.9 to +32.8 ps
     on copies of the late step: 285 registers, move -4.4 to +1.5 ps
     on the tree's leaves and delay buffers: 151 registers, move -1.2 to +8.6 ps

The ten late registers (the packer's ``entry_valid[0..5]``, ``free_beats[0..2]`` and
``beat_credit``) were already at +24.2 ps on the tree stage's own estimate, above its 20 ps
limit, but the late step had run once, before them: each copy that it adds loads the net
above its parent buffer, and on cts-7's passes (below) the same registers were at most
+16 ps before the first pass and +24.2 ps after it, once copies hung on the trunk-register
root net above their leaves. Routing then added 8 ps, the largest move of any port
register, on exactly those leaves.

Fix (flow/cts.tcl, commit 1604f39)
----------------------------------

- The limits are derived in the specification (Budgets, Repair margins) from the moves
  above: the 30 ps budget less the largest measured move less about 5 ps, that is +16 ps for
  registers on the tree's own leaves and delay buffers, +23.5 ps (reported) for registers on
  copies, and -20 ps on the early side (unchanged).
- The late step is repeated on the new estimate, up to three passes, for registers still on
  the tree's own leaves.
- A copy takes at most twelve registers of one parent whose bounding box stays within 40 um
  of half-perimeter.
- A register listed on both an input and an output path is counted once (the stage counted
  503 port registers for 436 distinct ones).

Trials at the clock tree stage, from the placement of eco-6 (the stage stamps of synthesis to
placement matched by content, so those stages were not rerun):

.. list-table::
   :header-rows: 1

   * - run
     - late step
     - result on the stage's estimate
   * - cts-7a
     - limit +16 ps, three passes, registers on copies moved again
     - pass 2 moved 220 registers and others reached +46.0 ps; 105 registers left above the
       limit after pass 3. Rejected. Its script was replaced while its repair still ran, and
       it ended in a Tcl error, so only its late-step lines count.
   * - cts-7b
     - registers on copies not moved again
     - passes moved 285, 13 and 2 registers onto 34, 2 and 1 copies; latest +0.2 ps on
       leaves and +19.7 ps on copies. One copy joined nine packer registers at the south edge
       with three ingress registers 55 um north of them.
   * - cts-7
     - as cts-7b, with the 40 um group span
     - the same passes; the packer's ten registers on one copy and the three ingress registers
       on another; port registers -22.9 to +20.0 ps of the 265.0 ps mean after repair; setup
       +14.7 ps, hold +25.3 ps (SS) and +11.9 ps (FF), as cts-5; the estimated clock slew at
       TT (TT libraries, placement parasitics) at most 65 ps on the same ingress leaf as cts-5
       (which routed to 52.9 ps)

Side effect, read on cts-7's estimate: the copies of the second and third pass hang on the
trunk-register root net (``clknet_0_core_clk_trunk_regs``), which already fans out over the
whole width to the nine SRAM clock buffers. The input slew of one of its level-1 buffers rose
from 68 to 109 ps, and the ungated trunk-register leaves arrive about 25 ps later than on
cts-5 (latest register 353 ps against 328 ps, maximum rise arrival). No port register is left
on those leaves, and the repair ended at the same slacks, so this was accepted; it raises the
core_clk insertion range (skew 82.1 ps after routing, 75.4 ps on eco-6).

Back end (eco-7)
----------------

The clone of commit 1604f39 ran ``make eco THREADS=8`` from the clock tree stage on (the
placement stages matched by content):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route (groute-7)
     - no overflow; repair reached +4.5 ps against its 15 ps margin (groute-6: +10.4 ps),
       worst paths ingress stage5 to stage6 and stage7 to stage8; hold +41.9 ps (SS),
       +17.6 ps (FF); 12 minutes
   * - detailed route (droute-7)
     - 0 violations, 66 minutes
   * - fill and GDS (final-7), flow's extraction
     - setup +22.6 ps, hold +20.0 ps (SS) and +5.2 ps (FF)
   * - ECO (eco-7), one round on sign-off's extraction of final-7
     - 2 slew and 17 hold buffers, 19 cells changed, 274 nets unrouted; attempt 1 stopped on
       DRT-1231 (``register_port/channel_wdata[52]/SI``), attempt 2 routed in 34 minutes;
       its own timing on its extraction: setup +23.35 ps, hold +36.60 ps (SS) and +9.72 ps
       (FF); 70 minutes

Setup moved +18.1 ps from global route to the routed database, more than the +5.1 ps of
groute-6 to final-6, so the global-route figure was pessimistic here.

Sign-off (signoff-7)
--------------------

``make views-commit VIEWS_RUN=eco-7`` (check-views: 15 passed) and the emptied pending list
were committed as 3ff9340. ``make -k signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
then ran on the same build::

   PASS  clocks       16 of 16 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 566 s
   SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7 on eco-7
     - signoff-6 on eco-6
   * - setup at SS
     - +23.3 ps, ingress/stage5_sample[2] to ingress/stage6_real_cos[29]
     - +16.0 ps
   * - hold, worst corner
     - +13.3 ps at FF, s_axis_tdata[50] to ingress/beat_data[50]
     - +9.7 ps
   * - clock slew at TT
     - 50.0 ps at ingress/stage1_bin[3], 0 of 4,371 pins over 60 ps
     - 52.9 ps
   * - port skew (sign-off's item, core_clk at SS)
     - 22.5 ps against 50 ps
     - 32.2 ps
   * - signal slew, worst pin
     - 0.285 ns at FF against 0.32 ns
     - 0.284 ns
   * - IR drop
     - 2.49% (VDD), 2.47% (VSS)
     - 2.49%, 2.47%
   * - power at TT on the workload window (estimate)
     - 60.71 mW (internal 33.20, switching 6.18, leakage 1.33; macros 45.46)
     - 60.64 mW
   * - cells (sign-off's count) / placed
     - 48,951 / 65,751
     - 48,951 / 65,610
   * - cell area / wire
     - 7,843.1 um2 / 378,870 um, 0 router violations
     - 7,833.6 um2 / 378,099 um
   * - coverage, mutants
     - 100% lines and branches; 29 of 30 and 19 of 20
     - the same

runs/signoff.csv was renewed by that run (commit 917dc53).

The project's own checks ran in the same ``make -k signoff`` and all passed: scan shift 34
passed, four-state reset 64 (RTL) and 65 (eco-7 netlist), window report 1 passed (16,744
cells, 1,536 flops, box (33.64, 2.70) to (142.13, 90.72) um, +418.0 ps), predictor loop on
the synthesized and eco-7 netlists, floorplan 25 passed and 1 skipped, SLVT 7.10% (4,670 of
65,751 cells), utilization 7 passed and 3 skipped, and the clock tree check::

   PASS  core_clk mean insertion            mean 253.9 ps over 4292 register clock pins; limit 300
   INFO  core_clk insertion range           min 227.7 max 309.8 skew 82.1 ps
   PASS  stream port registers              436 registers from -22.6 to +20.1 ps of the mean, deviation 22.6 ps; limit 30
   clock_tree: 3 passed, 0 failed, 0 skipped

With CORNER=FF (not judged): core_clk mean 176.5 ps (156.0 to 221.0 ps), port registers -17.1
to +14.8 ps, cfg_clk 81.0 ps. signoff/pending is empty.

Moves of eco-7
--------------

The same two scripts on the clock tree and ECO databases of eco-7 (sign-off's SS
extraction)::

   mean 265.0 ps -> 253.9 ps; 436 registers in both (436 and 436 listed)
   offsets before -22.9 to +19.9 ps, after -22.6 to +20.1 ps
   move -10.8 to +12.4 ps
     on copies of the late step: 300 registers, move -10.8 to +12.4 ps
     on the tree's leaves and delay buffers: 136 registers, move -1.3 to +5.1 ps
     port_clock_early_net_16 12 -11.9..-11.3 +11.1..+12.4
     port_clock_early_net_17 12 -11.5..-10.7 +10.8..+11.0
     port_clock_early_net_34 3 -14.2..-14.2 +10.6..+10.7
     port_clock_early_net_36 2 -14.6..-14.6 +10.3..+10.3
     port_clock_early_net_33 1 -10.8..-10.8 -10.7..-10.7
     port_clock_early_net_35 10 +0.3..+0.7 -10.8..-10.7

Every copy that moved by more than 3.4 ps hangs on the trunk-register root net: four moved
10 to 12 ps later and two 11 ps earlier, while the copies on other nets moved -3.4 to +1.5 ps.
The estimate of that one net (long, with the SRAM clock buffers on it) is off by up to about
12 ps in either direction once it is routed; on eco-6 the same net is the likely cause of the
+8 ps on the two trunk-register leaves. The registers on those copies were estimated 11 to
15 ps early, so the budget held (latest register +20.1 ps, on a copy of another net). The
+23.5 ps limit for registers on copies assumed at most +1.5 ps of move, which eco-7 shows is
not true on that net: a register behind it estimated above about +13 ps could miss. The
limits were not re-derived with eco-7's moves, and the net was not rebuilt; both need another
back end.

What was not run or stays open
------------------------------

- Only one back end ran with the new step, so its limits rest on two earlier builds' moves
  (eco-5 and eco-6), and the moves of eco-7 above (up to +12.4 ps behind the trunk-register
  root net) are not yet part of them.
- The signal slew misses that the ECO repairs (2 pins here) are still closed by the ECO, not
  at their cause in placement.
- The ECO router's DRT-1231 stop happened once here; it was not investigated beyond the
  script's restart.
- Placement was not rerun: eco-7 uses the placement of eco-6, which is not bit-repeatable
  (runs/backend_fourth.rst). A rebuild from an empty build folder may differ by a few
  picoseconds.
