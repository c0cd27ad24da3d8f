Whole sign-off run on the ECO database
======================================

``signoff run signoff/fansipan_vaa.toml -D stage=eco`` ran every check on the database and
GDS of run eco-3 (runs/eco_second.rst), in the ``func`` and ``shift`` modes at SS, TT and FF,
at 12 threads in 9 minutes. A first run, with the three pending rows of final-2 still in place,
showed that the ECO had closed two of them::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/FF: nothing fails under the pending row fansipan_vaa:electrical:slew/*/FF: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*/TT: nothing fails under the pending row fansipan_vaa:clocks:slew/*/TT: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.000483 ns (at least 0), predictor/multiply_coefficient[27]$_DFF_P_/QN to
               predictor/products[1].imag_real[23]$_DFF_P_/D; 1 of 9328 endpoints miss, by 0.000483 ns in all

With those two rows removed, the run was repeated with ``--record``, which renewed
runs/signoff.csv (runs/signoff_record.txt holds its verdict lines)::

   SIGNOFF OPEN fansipan_vaa (not signed off): 27 passed; open: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - final-2
     - eco-3
   * - setup WNS at SS (ps), failing endpoints
     - -3.47, 2
     - -0.48, 1
   * - hold WNS over all corners (ps)
     - +5.7
     - +14.2
   * - clock pins over 60 ps at TT
     - 1 (62.5 ps)
     - 0
   * - pins over the 0.32 ns slew limit
     - 18 at FF
     - 0
   * - cell area (um2)
     - 7,948.1
     - 7,958.7
   * - power on the workload (mW, estimate)
     - 47.7
     - 47.8
   * - checks passed
     - 25
     - 27

The slow clock pin of ingress/beat_user[5] closed as a side effect of the port-register step.
That register is a stream port register, and the step put it behind a buffer of its own
group, which also drives the five beat_data registers of its old leaf net.

The remaining setup miss is one multiplier stage of the predictor. The ECO's repair, in a
session with both corners loaded, read +5.0 ps on these paths after three resized cells, and
sign-off read -0.48 ps on the extracted layout. The ECO's new nets had no extracted parasitics
in that session (EST-0027, wire-load models), and the resized cells' neighbours were rerouted.

The project's own checks on the same database passed. The scan shift simulation on the eco-3
netlist passed its 34 items (16 chains of 273 or 274 flops). The window report found 16,852
window cells, 1,536 of them flops, in a 147.8 x 80.2 um box, and +407.5 ps from the window
slots to the multiplier registers at SS with sign-off's parasitics.
