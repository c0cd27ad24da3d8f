Whole sign-off run on final-2
=============================

``signoff run signoff/fansipan_vaa.toml -D stage=final --record`` ran every check on the routed
database and GDS of run final-2 (back-end scripts of commit 3504476), in the ``func`` and
``shift`` modes at SS, TT and FF, at 6 threads in 15 minutes. It wrote runs/signoff.csv. The
verdict was::

   SIGNOFF OPEN fansipan_vaa (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

"Open" means that every failing item has its row in signoff/pending. An identical run without
``--record`` before it, with the pending rows of final-1 still in place, failed slack on those
rows (hold at TT and FF no longer failed) and gave the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or the tool's line
   * - lock, design, bench, coverage, mutants
     - PASS
     - 256 cycles per cell; 100.0% of lines and branches; 29 of 30 mutants, 19 of 20 in control
   * - size, structure, equiv, rtl, crossings, gatesim
     - PASS
     - 55,024 synthesized cells; 22 gate-level runs
   * - placement, macros, grid, routing
     - PASS
     - core 22,020.8 um2, die 23,421.9 um2
   * - drc, lvs
     - PASS
     - drc on 51 of 253 windows, 22,913 markers in 15 rules that stock blocks break too
   * - power, ir
     - PASS
     - 47.7 mW on the workload; static drop fed over the M9 pin shapes (estimates, as the macros
       have only Liberty's power and the stated figures)
   * - corners, parasitics, sdc, constrained, exceptions
     - PASS
     -
   * - goals
     - PASS
     - throughput, and the frozen core and die area
   * - slack
     - OPEN
     - setup/func/SS -3.47 ps; hold passes, worst +5.7 ps
   * - clocks
     - OPEN
     - slew/func/TT and slew/shift/TT 62.5 ps on 1 pin; port-register items pass
   * - electrical
     - OPEN
     - slew/func/FF and slew/shift/FF, 18 pins up to 0.3264 ns

The tool's own lines for the open items were::

   fail setup/func/SS: -0.00347 ns (at least 0), predictor/multiply_coefficient[64]$_DFF_P_/QN to
       predictor/products[2].imag_imag[22]$_DFF_P_/D; 2 of 9328 endpoints miss, by 0.005509 ns in all
   fail slew/func/TT: 62.462 ps (at most 60), ingress/beat_user[5]$_DFF_P_/CLK; 1 of 4371 pins over
   fail slew/func/FF: 18 pins over; worst window/_22897_/A1 0.3264 ns (at most 0.32),
       window/_22896_/A 0.3263 ns (at most 0.32)

Causes
------

The setup misses are two multiplier-stage paths of the predictor, which the global-route repair
left 4.4 ps above zero with its 5 ps margin. They lose a few ps more with extracted parasitics.

The clock pin of ingress/beat_user[5] hangs on a leaf net at the south edge whose other loads are
beat_data registers. The tree builder's cluster put it 97 um from its leaf buffer, at
(113, 56) um.

All 18 slow pins are loads of one net, window/net15101, where a BUFx10 drives 77 mux inputs of
the window. Only the FF corner exceeds the limit. The repair at global route did not split the
net, and neither session of the ECO so far found more than 6 slew misses in the whole design.

Not run or not judged
---------------------

drc ran on the 51 windows that the tool draws, not on the whole die, and the SRAM macros are
black boxes there. The scan chains are not traced by the tool. The project's scan shift
simulation passed its 34 items on the final-2 netlist
(``make scan-shift SCAN_SHIFT_ODB=build/flow/final/fansipan_vaa.odb``): 16 chains of 273 or
274 flops, each shifting a pattern in and out, with core_clk in step with cfg_clk and 2.5 ns
behind it. The four-state reset check (make reset-x) passed its 32 items on the RTL; it has not
run on a netlist.
