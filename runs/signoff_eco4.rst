Whole sign-off run on eco-4
===========================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in a clean checkout with an empty build
folder. The back end had been rebuilt there from commit 24fb5e1 to the ECO's GDS (run eco-4,
runs/backend_third.rst), and the checkout then took commit 7268c44, which holds the views of
eco-4 and the pending list below. ``signoff`` ran every check on the database and GDS of
eco-4, in the ``func`` and ``shift`` modes at SS, TT and FF, at 12 threads in 8 minutes, and
renewed runs/signoff.csv::

   OPEN  clocks       14 of 16 items passed, 366 s
           fail slew/func/TT: 102.67 ps (at most 60), output_packer/m_axis_tdata[58]$_DFF_P_/CLK; 75 of 4371 pins over
           fail slew/shift/TT: 102.67 ps (at most 60), output_packer/m_axis_tdata[58]$_DFF_P_/CLK; 75 of 4371 pins over
   SIGNOFF OPEN fansipan_vaa (not signed off): 27 passed; open: clocks; not applicable: lock, frozen,
   antenna, levels, faults, record

The lock check is not applicable in that checkout because it has no reference copy of the
locked limits beside it. The committed limits file equals the locked one (CI's lock check).

.. list-table::
   :header-rows: 1

   * - figure
     - eco-3 (signoff-3)
     - final-4 (not recorded)
     - eco-4 (signoff-4)
   * - setup WNS at SS
     - -0.48 ps
     - +26.2 ps
     - +25.3 ps
   * - hold WNS over all corners
     - +14.2 ps
     - +3.2 ps
     - +15.0 ps
   * - clock pins over 60 ps at TT
     - 0
     - 75 (102.3 ps)
     - 75 (102.7 ps)
   * - pins over the 0.32 ns slew limit
     - 0
     - 35 at SS, 57 at FF
     - 0
   * - cell area
     - 7,958.7 um2
     - 7,814.3 um2
     - 7,818.3 um2
   * - power on the workload (estimate)
     - 47.8 mW (old window)
     - 60.5 mW
     - 60.5 mW
   * - IR drop VDD / VSS
     - 2.44 / 2.37%
     - passes
     - 2.49 / 2.46%
   * - checks passed
     - 27
     - 24
     - 27

Power now counts from 46,530 to 48,322 ns, the steady part of the workload run, where
signoff-3 counted the whole run with its idle start, so the two power figures do not compare.
The worst setup path is an ingress multiplier stage (``stage7_gain[3]`` to
``stage8_real_product[30]``), and the worst hold endpoint a scan input of the packer.

The clock slew miss is the only one left, and its cause is in the clock tree
(runs/backend_third.rst). The project's own checks on the same database are listed below.

.. list-table::
   :header-rows: 1

   * - check
     - result on eco-4
   * - scan shift simulation (eco-4 netlist)
     - 34 passed: 16 chains of 273 or 274 flops, clocks in phase and core_clk 2.5 ns late
   * - four-state reset simulation (Icarus)
     - 64 passed on the RTL, 65 on the eco-4 netlist
   * - predictor loop
     - 4 register stages on the synthesized and on the eco-4 netlist (limit 4)
   * - floorplan and scan
     - 25 passed, 1 skipped (starting utilization, judged on the floorplan database)
   * - SLVT share
     - 7.07% of 65,483 cells (limit 25%)
   * - utilization and unit regions
     - 7 passed, 3 skipped (membership after the flow dissolves the groups); core 56.9%
   * - clock tree at SS
     - mean insertion 248.9 ps (limit 300), stream port registers -23.7 to +25.4 ps of it
       (limit 30), skew 68.6 ps
   * - window report
     - 16,746 cells (1,536 flops), +420.8 ps from a window read to the multiplier registers

The clock tree check passing on eco-4 closes the two project rows of signoff/pending on
insertion and port-register skew, which run cts-2 had opened.
