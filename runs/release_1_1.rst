Release 1.1
===========

Release 1.1 is the release run on commit 917dc53, which ended SIGNOFF PASS, on the database
of run eco-7. Every project check passed on the same database in the ``make -k signoff`` of
that commit (runs/backend_fifth.rst), and signoff/pending is empty, so unlike release 1.0 it
carries no open item of the specification's own budgets.

How it ran
----------

1. In a clone of commit 1604f39 whose build folder held the stages from synthesis to
   placement of the clean rebuild behind eco-6 (runs/release_1_0.rst), ``make eco THREADS=8``
   reran the clock tree stage and everything after it; the earlier stages' stamps matched
   by content, so they did not rerun (runs cts-7 to eco-7 in runs/runs.csv). This release is
   therefore not a rebuild from an empty build folder; placement is not bit-repeatable, so
   such a rebuild can differ by a few picoseconds.
2. ``make views-commit VIEWS_RUN=eco-7`` wrote the LEF abstract and the two Liberty models
   (check-views: 15 passed); they and the emptied pending list were committed as 3ff9340.
3. ``make -k signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` ran sign-off
   (signoff-7, ``SIGNOFF PASS fansipan_vaa: 29 passed``) and the project's own checks, all
   of which passed. The renewed runs/signoff.csv was committed as 917dc53.
4. ``signoff run signoff/fansipan_vaa.toml --release -j 8 --out build/signoff/release`` on
   commit 917dc53, with a clean working tree::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 518 s
      PASS  mutants      2 of 2 items passed, 567 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line equals that of signoff-7: setup +23.3 ps, hold +13.3 ps, power 60.71 mW,
cell area 7,843.1 um2, wire 378,870 um, 256 cycles per cell.
