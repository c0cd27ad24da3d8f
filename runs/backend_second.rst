Second pass to GDS
==================

The whole flow ran again from an empty build folder, from synthesis to GDS, with the frozen
outline and the changes to the clock tree and global-route scripts of commit 3504476. The
floorplan gave 52.0% starting utilization in the fixed core, placement repeated run place-3
(+18.0 ps at SS, 59,883 cells), and scan stitching gave 16 chains of 273 or 274 flops.

Clock leaves beside their registers
-----------------------------------

In run final-1, 68 clock pins of predictor/head_entry had 137.7 ps of slew at TT against 60 ps.
Their clock gate was not the cause, since no net of the tree drives more than 24 clock pins. The
tree builder had built an H-tree for predictor/head_clock over the bounding box of its
registers, which sit in the gap table's pin strip and in one row south of the table. Several
leaf nodes fell on the macro, and legalization put those leaf buffers west of its halo, 56 to
97 um from their registers. flow/cts.tcl now moves every tree buffer that lies more than 20 um
from the centroid of its loads onto the load nearest that centroid, and legalizes it there.
That moved 78 buffers, the predictor/head_clock, table_clock and tap_clock leaves and some
ingress stage leaves among them. The estimated worst clock slew at TT on the clock-tree
database fell from 100 to 70 ps.

The clock report of the stage (build/flow/cts/clock.txt, written by flow/cts.tcl) gave::

   core_clk ss registers 4292 insertion min 286.6 mean 338.1 max 366.2 skew 79.6
   core_clk ss port_registers 503 min 298.5 max 350.3 deviation_from_mean 39.6
   cfg_clk ss registers 88 insertion min 165.4 mean 169.1 max 174.6 skew 9.2
   core_clk ff registers 4292 insertion min 176.4 mean 215.1 max 237.6 skew 61.1
   core_clk ff port_registers 503 min 191.0 max 221.9 deviation_from_mean 24.2
   cfg_clk ff registers 88 insertion min 95.2 mean 97.8 max 101.9 skew 6.7

The nine SRAM clock pins arrive 286.6 to 335.9 ps after the clock edge at SS and 176.4 to
221.3 ps at FF, at or ahead of the registers' mean.

Global-route margins
--------------------

Hold at FF was 12.6 ps worse after extraction than the global-route estimate in final-1, so
flow/groute.tcl repairs hold with a 20 ps margin in place of 8 ps. repair_design there now
keeps a 10% slew and load margin, since extracted slews had reached 0.345 ns against 0.32 ns.

The global route had no overflow, with M2 at 47.2%, M3 at 35.2%, M4 at 37.6%, M5 at 10.4%, M6
at 26.9% and M7 at 0.4% of their adjusted capacity. Its congestion map of the window and
predictor region (doc/images/window_congestion.png, from build/flow/groute/window_congestion.png)
looks as in groute-1: 80 to 100% in the middle of the region, where the window's tap crossbars
meet the predictor's multipliers, and 40 to 60% at its west and east ends.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - final-1 (commit 188ded7)
     - final-2 (commit 3504476)
   * - cells after the clock tree stage
     - 64,616
     - 64,426
   * - core_clk insertion at SS, min / mean / max (ps)
     - 287 / 323 / 347
     - 287 / 338 / 366
   * - stream port registers, largest distance from the mean at SS (ps)
     - 23
     - 39.6
   * - cells after global route, hold WNS estimate at FF (ps)
     - 64,781, +7.2
     - 67,345, +17.6
   * - router violations, first pass to last; time at 8 threads
     - 22,202 to 0; 77 min
     - 22,314 to 0; 75 min
   * - sign-off setup WNS at SS (ps)
     - -0.53 (1 endpoint)
     - -3.47 (2 endpoints)
   * - sign-off hold at TT and FF
     - -2.2 and -5.4 ps
     - pass
   * - sign-off clock slew at TT
     - 137.7 ps on 68 pins
     - 62.5 ps on 1 pin (ingress/beat_user[5])
   * - sign-off signal slew
     - 10 to 21 pins per corner, up to 0.345 ns
     - 18 pins at FF only, up to 0.3264 ns

The sign-off figures of final-2 come from one whole run,
``signoff run signoff/fansipan_vaa.toml -D stage=final`` (not recorded). It passed 25 checks
and gave::

   fail setup/func/SS: -0.00347 ns (at least 0), predictor/multiply_coefficient[64]$_DFF_P_/QN to
       predictor/products[2].imag_imag[22]$_DFF_P_/D; 2 of 9328 endpoints miss, by 0.005509 ns in all
   fail slew/func/TT: 62.462 ps (at most 60), ingress/beat_user[5]$_DFF_P_/CLK; 1 of 4371 pins over
   fail slew/func/FF: 18 pins over; worst window/_22897_/A1 0.3264 ns (at most 0.32)

The hold repair with the wider margin cleared hold at every corner, at the cost of about 2,900
more hold buffers. The moved leaves lengthen the wires above them, which raised the mean
insertion delay by 15 ps, and the stream port registers of ingress/beat_data now arrive up to
40 ps before the mean at SS by the flow's estimate. Sign-off's clocks check still passed its
port-register items. The ECO stage (flow/eco.tcl) gives those registers a delayed leaf, and
repairs the last setup and slew misses on sign-off's parasitics.
