Functional ECO of release 1.3 (run saturated-1)
===============================================

This ECO was not released. Release 1.3 lays the block out again from RTL that holds the same
change (runs/release_1_3.rst), and the ECO's scripts run at commit cbe2e7c.

Run saturated-1 adds ``STATUS.SATURATED`` to the routed database of release 1.2
(``build/flow/eco/fansipan_vaa.odb`` of eco-8, whose 37 stage hashes equal build A of
runs/release_1_2_hashes.txt) with ``make saturated-eco`` at 8 threads. The patched RTL
(eco/rtl.patch) was synthesized with the flow's script, and eco/cones.tcl walked the fan-in
of every register that the released database lacks, and of ``register_port/read_hold[12]``,
back to registers, macros and the cells of units that the patch leaves alone.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - new registers
     - 9: ``ingress/stage7_clip``, ``stage8_clip``, ``write_clip``, ``cell_clip``,
       ``saturation_event``, ``grid_reader/sum_clip``, ``predictor/predict_clip``,
       ``fill_saturated``, ``register_port/saturated``
   * - changed register
     - ``register_port/read_hold[12]`` (its old cone of 13 cells swept)
   * - copied gates by unit
     - predictor 1,799, ingress 498, grid reader 330, register port 67, top 1
       (2,695 in all)
   * - boundary nets
     - 754, of which 432 are the predictor's product registers
   * - nets unrouted by the patch
     - 11,958 (2,704 changed cells and the short nets of 9,800 cells beside them)

The clip conditions exist in the released netlist only inside the saturators, so the
copied cones bring their own full-precision sums. The predictor's two 30-bit sums of eight
products are most of the cost. No existing logic was reused inside the changed units:
their gates are renamed by every synthesis, and equivalence would have had to prove each
reuse. Cells of the unchanged units keep their names, so the cones end at the outputs of
the reset synchronizers there.

Each new flop is an SDFHx1 on the nearest leaf of its own clock (its clock gate's tree
for the pipeline flags, the core_clk register tree for the others), and none is a stream
port register. It enters a chain of 273 flops in front of the element nearest to it, so
chains 0 to 10 now hold 274 flops and chains 11 to 15 hold 273 (build/saturated/final/
chains.txt).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - flop
     - clock leaf (distance to its driver)
     - chain, before element
   * - ``grid_reader/sum_clip``
     - ``sum_clock`` (2.0 um)
     - 8, 154
   * - ``ingress/cell_clip``
     - core_clk (14.3 um)
     - 6, 273
   * - ``ingress/saturation_event``
     - core_clk (14.2 um)
     - 7, 200
   * - ``ingress/stage7_clip``
     - ``stage7_clock`` (13.7 um)
     - 5, 137
   * - ``ingress/stage8_clip``
     - ``stage8_clock`` (15.6 um)
     - 4, 217
   * - ``ingress/write_clip``
     - ``stage9_clock`` (7.5 um)
     - 9, 236
   * - ``predictor/fill_saturated``
     - core_clk (21.1 um)
     - 3, 258
   * - ``predictor/predict_clip``
     - ``store_clock`` (19.1 um)
     - 10, 170
   * - ``register_port/saturated``
     - core_clk (14.4 um)
     - 2, 232

Steps
-----

The patch step legalized the 2,704 new cells around the locked start cells (largest move
15.2 um, no start cell moved) and sized the copied gates on placement estimates with every
start cell and net held, which left -18.2 ps at ``predictor/predict_data[10]``. Its route
took 65 minutes and left one violation::

    violation type: Metal Spacing
        srcs: net:gap_rdata\[44\] inst:predictor/gap_table/macro
        bbox = (208.4940, 84.1500) - (208.5070, 84.1680) on Layer M2

Timed on its own extraction it missed setup by 37.7 ps and hold by 35.7 ps (FF). Its
power was 68.23 mW and its IR drop 2.988% on VDD (20.9 mV at grid plane 4) and 2.961% on
VSS, against 67.71 mW, 2.98% and 2.95% on eco-8, so the grid was not changed.

Round 1 repaired on that extraction (``eco/repair.tcl``). It met hold (+12.1 ps at FF),
but setup stayed at -33.4 ps on the path from
``predictor/products[1].real_real[12]`` to ``predict_data[4]``. The repair had widened
that product register and ``real_real[17]`` in each of its passes to drive the copied
cone on their outputs, and each time the wider cell did not fit in place and got its old
size back, so the register kept 10.6 fF and a 140 ps slew. The same spacing violation on
``gap_rdata[44]`` came back 5.8 um further down the gap table's pins.

Fixes in round 2: a register whose wider size does not fit keeps its size and the copied
cells that it drives move behind a buffer of their own beside it (four
``saturated_isolation_*`` buffers). The nets of a macro's pins within 2 um of a
violation are routed again with the violating net (85 nets).

Round 2 moved four copied loads off the two product registers, and setup met on its
own extraction (+1.36 ps at SS, hold +12.0 ps at FF). Its route (158 nets, 53 minutes)
again ended with one violation of the same net, 2.7 um from the last one::

    violation type: Metal Spacing
        srcs: net:gap_rdata\[44\] inst:predictor/gap_table/macro
        bbox = (208.4940, 81.0360) - (208.5070, 81.0540) on Layer M2

Round 3 was stopped in its repair by hand, since it would only have repeated round 2's
fix, and round 2 was kept as build/saturated/final. The gap table stands R180 with its pins
on its east edge (x = 208.494 um), and ``gap_rdata[44]`` leaves its M4 pin at the macro's
top corner for ``predictor/table_entry[44]`` east of the macro and for the copied
read-data gate ``register_port/saturated__1679_`` at (157.0, 73.7) um, west of it. In
release 1.2 the old read-data cone took the same bit. Each route brought the net down the
macro's east edge and ended an M2 jog 13 nm from the macro's own shapes. A fix at the
cause would place that copied gate on the east side, next to the pin, so that only its
output crosses under the macros. That was not tried.

Sign-off
--------

``make signoff-saturated SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` after ``make
saturated-views-commit SATURATED_VIEWS_RUN=saturated-1``::

    OPEN  routing      5 of 6 items passed, 700 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: gap_rdata[44] and
            inst:predictor/gap_table/macro at 208.500 81.045 um [open: ...]
    SIGNOFF OPEN fansipan_vaa_saturated (not signed off): 29 passed; open: routing;
    not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=8168.5 wire_length_um=4.0719e+05 power_mw=68.239
    setup_slack_ns=0.001359 hold_slack_ns=0.015259 ...

frozen passed with ``cells_added=2737 cells_removed=13 cells_resized=30 cells_moved=0
nets_rerouted=10804``; equiv and rtl passed on the patched synthesis and RTL (rtl with 558
of 13,861 points resting on its random runs, as on the released design); rebuilt passed on
views/saturated/. The record check had no row yet and was recorded by this run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - eco-8 (release 1.2)
     - patch step
     - saturated-1 (round 2)
   * - setup at SS
     - +25.5 ps
     - -37.7 ps
     - +1.4 ps
   * - hold, worst (FF)
     - +13.0 ps
     - -35.7 ps
     - +15.3 ps
   * - routing violations
     - 0
     - 1
     - 1
   * - IR drop VDD / VSS
     - 2.98% / 2.95%
     - 2.988% / 2.961%
     - 2.988% / 2.961%
   * - power at TT
     - 67.71 mW
     - 68.23 mW
     - 68.24 mW
   * - wire length
     - 378,931 um
     - 407,884 um (router)
     - 407,188 um

The own checks ran on the same database in the same make: the scan shift simulation with the ECO's
chain report (34 passed), reset X on the patched RTL (64) and on the ECO netlist (65), the
predictor loop on both netlists, floorplan (25 passed, 1 skipped), SLVT share (6.99%),
utilization (58.5%), clock tree (stream port registers -24.3 to +22.1 ps of the 257.4 ps
mean), window report (+410.7 ps read to multiplier) and mutant equivalence (7 passed). With
the stitching stage's chain report the scan shift check fails on the ECO database (4,370
flops listed for 4,379; 19 of 34 items fail), the case of review finding E3.

What was not run: a clean build of the base and the ECO from an empty build folder (the
base was a copy of release 1.2's build A folder, whose 37 stage hashes equal
runs/release_1_2_hashes.txt once the views' SDC lists its derates in a fixed order), the
release run, and a second ECO build to show that it repeats. The first run of ``make
mutant-equivalence`` on the patched RTL failed its block quiet rule on a 600 s time-out of
``abc pdr``; a second run of the same check proved it in 3 s, and the cause of the
difference was not found.
