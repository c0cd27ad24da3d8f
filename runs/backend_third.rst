Third back end: unit regions, SLVT clock tree and stage margins
===============================================================

The third back end reran the flow from the floorplan with the scripts of commit fa63730,
on the frozen RTL and outline, at 8 threads. It answers three findings from run eco-3: the
setup miss that stayed after the ECO, the clock figures over the specification's budgets,
and the output packer placed far from its pins.

Cause
-----

In eco-3 the window and the predictor shared one soft region that spanned 82% of the band's
width. Global placement filled it evenly, so the predictor lay as a strip along the whole
width above the window, and the packer, with no room left in the band, went into the plane
channels about 80 um north of its pins. The 20 worst predictor endpoints of eco-3 had
252.5 um of cell-to-cell wire on their data paths (sum of Manhattan steps from the launching
flop, read on the final-2 database), for example 40 um of buffer chain from
``multiply_coefficient[27]`` at the east edge to its multiplier, and 78 um from the adders of
``products[0].imag_imag`` to their register. The clock path of the failing endpoint also
showed the tree's depth: root, a 122 um trunk, three buffer levels, the clock gate and three
more levels, 356 ps at SS in LVT buffers and an RVT gate.

Fixes
-----

* Floorplan: three soft regions at 50% density, found by instance path. The packer's strip
  (114.3 to 222.0 um, 4.9 um high) lies under the m_axis pins, the predictor (46.4 um high)
  on it under the gap table, and the window (30.3 to 114.3 um) west of both.
* Clock tree: SLVT buffers and clock gates. Port registers more than 20 ps early get a delay
  buffer on their leaf (previously an ECO step), and port registers more than 20 ps late move
  one buffer up their tree, both before timing repair.
* Setup margins of 15 ps at the clock tree and global route and 10 ps in the ECO, derived in
  the specification (Budgets, Repair margins).
* The ECO runs in rounds, each timed on its own extraction (flow/eco.sh).

Placement and clock tree
------------------------

The same 20-endpoint reading on place-4 gave 106.5 um of data-path wire, less than half.
Setup after placement repair was +1.9 ps (18.0 ps in place-3), with 3.7% SLVT.

cts-3 had the SLVT tree and the early-register step only. Mean insertion at SS fell from
338.1 ps (cts-2) to 264.8 ps, but the packer's output registers and the core reset
synchronizer now arrived up to 34.0 ps late::

   cts: ss core_clk mean 264.4 ps, 503 port registers from -25.1 to +34.4 ps of it
   cts: ss core_clk mean 264.8 ps, 503 port registers from -22.5 to +34.0 ps of it

The packer's registers sit behind clock gates in the south-east strip, farthest from the
trunk. cts-4 added the late step, which moved 350 registers one buffer up::

   cts: 350 late port registers moved one buffer up their tree
   cts: ss core_clk mean 264.0 ps, 503 port registers from -21.9 to +20.1 ps of it

The extra load on the parent nets made the other registers on those branches later, and the
latest register (a reset synchronizer's first stage) rose from 298.8 to 318.0 ps, so skew
over all registers grew from 58.8 to 78.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - mean insertion SS
     - port registers from mean
     - skew SS
     - setup SS
     - hold SS / FF
   * - cts-2
     - 338.1 ps
     - 39.6 ps
     - 79.6 ps
     - +5.0 ps
     - +19.2 / +11.6 ps
   * - cts-3
     - 264.8 ps
     - 34.0 ps
     - 58.8 ps
     - +14.7 ps
     - +25.3 / +9.3 ps
   * - cts-4
     - 264.0 ps
     - 21.9 ps
     - 78.0 ps
     - +14.7 ps
     - +25.3 / +9.3 ps

Global route
------------

Both global routes had no overflow. The heat map of the window and predictor regions
(doc/images/window_congestion_groute4.png) shows the window's crossbars as the densest part,
west of the predictor. The worst setup paths are now shared between the ingress multipliers
and the predictor's multipliers, at +11.7 to +15 ps.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - SLVT
     - setup SS
     - hold SS / FF
     - overflow
   * - groute-2
     - 67,345
     - 5.5%
     - +4.4 ps
     - +30.6 / +17.6 ps
     - 0
   * - groute-3
     - 65,388
     - 7.0%
     - +12.1 ps
     - +33.7 / +15.7 ps
     - 0
   * - groute-4
     - 65,446
     - 7.1%
     - +11.7 ps
     - +35.3 / +15.8 ps
     - 0

Repair at global route stopped at +11.7 ps against its 15 ps margin, and at the clock tree at
+14.7 ps, so neither reached its margin in full.

Detailed route and fill
-----------------------

The detailed route took eight iterations and ended clean, in 66 minutes at 8 threads (peak
20.0 GB)::

   [INFO DRT-0199]   Number of violations = 21883.
   [INFO DRT-0199]   Number of violations = 4102.
   [INFO DRT-0199]   Number of violations = 3288.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

With the flow's own extraction, setup at SS rose from +11.7 ps at global route to +26.2 ps,
as in the runs before. Hold fell to +4.4 ps at SS and +0.7 ps at FF, both above zero but
below the ECO's hold margin::

   timing func ss setup worst 26.2 total 0.0
   timing func ss hold worst 4.4 total 0.0
   timing func ff hold worst 0.7 total 0.0
   timing shift ss hold worst 39.5 total 0.0

Sign-off of the routed database
-------------------------------

The whole back end was rebuilt from a clean checkout of commit 24fb5e1 with an empty build
folder, at 8 threads. Placement, clock tree, global route, detailed route and fill
reproduced the figures above exactly, so the rows place-4, cts-4, groute-4, droute-3 and
final-3 stand for this rebuild too. A whole sign-off run on that routed database
(``-D stage=final``, 6 threads, 15 minutes) gave::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 35 pins over; worst window/_29535_/A 0.3751 ns (at most 0.32)
           fail slew/func/FF: 57 pins over; worst window/_29535_/A 0.3955 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row fansipan_vaa:slack:setup/func/SS: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 102.28 ps (at most 60), output_packer/m_axis_tdata[58]$_DFF_P_/CLK; 75 of 4371 pins over
   SIGNOFF FAIL fansipan_vaa (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt, record

Setup now passes at +26.2 ps, and hold at +3.2 ps over all corners. The rebuilt check had
no views to compare (they are built after the ECO), and the record check failed on the
figures that this run moved (setup, power over the new workload window, wire length).

The signal slew misses lie on a few window nets that the ECO's slew repair covers. The
clock slew misses are new, and the late-register step of the clock tree made them. All 75
clock pins lie on three nets, read with TT Liberty on sign-off's TT extraction:

.. list-table::
   :header-rows: 1

   * - driver
     - loads
     - pins over 55 ps
     - worst slew at TT
   * - ``clkbuf_0_output_packer/entries[0].entry_clock``
     - 70
     - 52
     - 102.3 ps
   * - ``clkbuf_1_0__f_core_clk_trunk_regs``
     - 36
     - 24
     - 75.8 ps
   * - ``clkbuf_1_1__f_core_clk_trunk_regs``
     - 15
     - 1
     - 98.5 ps

The step had moved each late port register onto the net that feeds its leaf buffer. For the
packer that put 63 registers on one buffer behind its clock gate, and on the trunk it hung a
reset synchronizer about 60 um from its new driver. The placement estimate on the cts-4
database already showed the same three nets (78.8, 92.9 and 144.1 ps), so the clock tree
stage could have seen it.

ECO in rounds (eco-4)
---------------------

The ECO ran on the routed database and sign-off's extraction of it. Its first round inserted
5 slew buffers and 28 hold buffers and unrouted 443 nets. The router then stopped twice on a
pin without access point on a cell that the ECO had not touched, and the script unrouted that
cell's nets and started again, as designed::

   eco route stopped on ingress/stage4_sample\[24\]$_DFF_P_/SE (DRT-1231)
   eco route stopped on register_port/channel_wdata\[52\]$_DFF_P_/SI (DRT-1231)

The third attempt routed clean, and the round's timing on its own extraction missed setup::

   eco_timing: func SS setup -22.63 ps, hold 35.47 ps
   eco_timing: func FF setup 219.45 ps, hold 10.55 ps

The failing path starts at ``m_axis_tready``. Hold repair had put three hold buffers on that
port's input (75 ps at SS) to meet its 15 ps margin at FF, on a path whose setup slack was
only 26 ps, and the rerouted nets cost the rest. This is the case that the rounds were built
for. The second round (1 buffer, 1 VT swap, 2 hold buffers, 73 nets unrouted) routed at the
first attempt in 35 minutes and met both on its own extraction::

   eco_timing: func SS setup 21.44 ps, hold 35.49 ps
   eco_timing: func FF setup 240.33 ps, hold 15.04 ps
   eco round 2: setup and hold met on its own extraction

The whole back end, from synthesis to the ECO's GDS, took 162 minutes at 8 threads.

Clock tree with copied parent buffers (cts-5, groute-5)
-------------------------------------------------------

The late-register step now moves each late port register onto a copy of the buffer that
feeds its leaf buffer, at most 12 registers to a copy, grouped by x and placed at their
centroid. The copy is fed from the same net as the buffer it copies, so the registers still
skip one stage, but no existing net takes their load. This run started from the placement of
the rebuild above, at 8 threads, and was judged at the clock tree and at global route only::

   cts: 350 late port registers moved one buffer up their tree, onto 38 copies of its buffers
   cts: ss core_clk mean 264.7 ps, 503 port registers from -22.6 to +24.2 ps of it

The placement estimate of clock slew at TT (TT Liberty, clock wires at M5's resistance) now
stays at or below 65 ps on every register clock pin, and the three nets above are gone from
the list. The two pins above 55 ps sit on one ingress leaf that reached 65 ps in the cts-4
estimate as well and met 60 ps after routing there.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-4 / groute-4
     - cts-5 / groute-5
   * - clock pins over 40 ps at TT (estimate at the clock tree)
     - 100
     - 12
   * - worst estimated clock slew at TT
     - 144.1 ps
     - 65.0 ps
   * - mean core_clk insertion at SS
     - 264.0 ps
     - 264.7 ps
   * - port registers from the mean at SS
     - -21.9 to +20.1 ps
     - -22.6 to +24.2 ps
   * - skew at SS over all registers
     - 78.0 ps
     - 67.8 ps
   * - setup at SS after global route
     - +11.7 ps
     - +10.4 ps
   * - hold at SS / FF after global route
     - +35.3 / +15.8 ps
     - +35.0 / +13.3 ps
   * - overflow
     - 0
     - 0

What was not run
----------------

The detailed route, fill, ECO and sign-off of the cts-5 tree did not fit in this session, so
its clock slew has not been read on extracted wires. The figures of the signed run (eco-4)
come from the flow of commit 24fb5e1, before this change. The signal slew misses of final-4
were closed by the ECO, not at their cause (a BUFx10 repair buffer from placement that
drives 87 window loads). Placement's repair sets no fanout limit, because neither Liberty nor
the SDC gives one, and that is left for a later run.

The detailed route, ECO and sign-off of the cts-5 tree followed in runs/backend_fourth.rst.
