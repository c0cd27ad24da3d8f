Release 1.0
===========

Release 1.0 is the release run on commit 40bfae6, which ended SIGNOFF PASS. The project's
own clock tree check misses one item on the same database (stream port registers +32.2 ps
from the mean core_clk arrival at SS, against the specification's 30 ps), which stands in
signoff/pending under the project's key ``port_register_skew``. The release bars of the
``signoff`` command do not judge that row, so the release passed with it open.

How it ran
----------

The run used a clean clone of the repository with an empty build folder.

1. On commit 75a8de7, ``make eco THREADS=8`` rebuilt every stage from synthesis to the
   ECO's GDS (runs place-6 to eco-6 in runs/runs.csv, 131 minutes beside another build).
2. ``make views-commit VIEWS_RUN=eco-6`` wrote the LEF abstract and the two Liberty models
   (check-views: 15 passed); they and the emptied pending list were committed as d550d80.
   No stage input changed, so no stage reran.
3. ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` ran sign-off (signoff-6,
   ``SIGNOFF PASS fansipan_vaa: 29 passed``) and the project's own checks, of which the clock
   tree check failed its port-register item. The renewed runs/signoff.csv and the pending row
   for that item were committed as 40bfae6.
4. ``signoff run signoff/fansipan_vaa.toml --release -j 8 --out build/signoff/release`` on
   commit 40bfae6, with a clean working tree::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 565 s
      PASS  mutants      2 of 2 items passed, 614 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - README (signoff-6)
   * - setup at SS
     - +16.0 ps
     - +16.0 ps
   * - hold, worst corner
     - +9.7 ps
     - +9.7 ps
   * - clock slew at TT
     - 52.9 ps
     - 52.9 ps
   * - power at TT (estimate)
     - 60.64 mW
     - 60.6 mW
   * - IR drop, VDD
     - 2.49%
     - 2.49%
   * - throughput
     - 256 cycles per cell
     - 256
   * - die area / cell area
     - 23,422 um2 / 7,833.6 um2
     - 23,422 um2 / 7,833.6 um2
   * - cells (sign-off's count)
     - 48,951
     - 48,951
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The record check compared all 18 recorded figures with the run and passed.

What was not run or not judged
------------------------------

* The project's own checks did not run again after the release run; their results are those
  of step 3 on the same build.
* The port-register item of the project's clock tree check fails (above).
* The lock check ran and passed; on the eco-4 attempt it was not applicable, because the
  clone then had no reference copy of the locked limits beside it.
* antenna, levels, frozen and faults are not applicable, for the reasons sign-off prints.
* DRC ran on 51 of the die's 253 windows, the sample that sign-off draws.

An earlier release attempt on eco-4 (commit 7268c44) ended ``SIGNOFF FAIL ... failed:
clocks``, on the clock slew at TT that the clock tree change of commit c66f083 has since
removed.
