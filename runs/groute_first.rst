First global route
==================

flow/groute.tcl routed the clock-tree database (runs/cts_first.rst) with signals on M2 to M7
and clocks on M4 to M7, so that nothing uses M8 and M9, which carry the power grid. Timing
comes from the global routes' parasitics at SS and FF, in the func mode with scan_en left free,
and in the shift mode at the end.

Layer adjustments
-----------------

A trial at the platform's flat 0.25 on every layer routed without overflow, with M2 at 43%,
M3 at 34%, M4 at 31% and M6 at 24% of their capacity, and M5 and M7 almost empty (8% and 0.2%).
M2 is where pin access and the followpin straps meet, so the run takes 0.50 there, 0.30 on M3,
0.20 on M4 and M5 and 0.15 on M6 and M7, which moves wires upward without starving any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              330661        157958           47.77%             0 /  0 /  0
   M3              593628        209724           35.33%             0 /  0 /  0
   M4              501177        188609           37.63%             0 /  0 /  0
   M5              532029         54611           10.26%             0 /  0 /  0
   M6              435768        116140           26.65%             0 /  0 /  0
   M7              465413          1944            0.42%             0 /  0 /  0
   Total          2858676        728986           25.50%             0 /  0 /  0

The router needed two of its extra iterations to clear the overflow of the first pass, and the
incremental route after repair left none. The congestion map of the window and predictor
region (build/flow/groute/window_congestion.png of this run; doc/images/window_congestion.png
now holds the one of groute-2, runs/backend_second.rst) shows the window and predictor region. The centre of the region, where the four tap crossbars of the
window meet the predictor's multipliers, runs at 80 to 100% of the adjusted capacity over
about 60 by 35 um, and the region's west and east ends at 40 to 60%.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - end of clock tree stage
     - global routes, before repair
     - after repair
   * - setup WNS / TNS at SS
     - +5.1 / 0
     - -30.2 / -1,504
     - +2.7 / 0
   * - hold WNS at SS
     - +15.2
     - +9.1
     - +11.0
   * - hold WNS / TNS at FF
     - +11.1 / 0
     - -14.8 / -128
     - +7.2 / 0
   * - shift hold WNS at SS / FF
     - +35.2 / +12.0
     -
     - +35.5 / +10.7

Setup repair on 129 endpoints took 851 resizes (618 of them threshold swaps) and 57 buffers.
Hold repair added 90 buffers at a margin of 8 ps. SLVT rose from 5.3 to 6.1% of the cells, and
utilization to 57.1%. The stage took 8 minutes at 8 threads.
