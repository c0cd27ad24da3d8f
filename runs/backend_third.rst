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
