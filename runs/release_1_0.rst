Release 1.0 attempt
===================

Release 1.0 was not granted. The release bars allow nothing open, and clock slew at TT is
still open on run eco-4.

The attempt ran in a clean clone of the repository with an empty build folder. ``make eco
THREADS=8`` rebuilt every stage from synthesis to the ECO's GDS on commit 24fb5e1 (162
minutes). The clone then took commits 5018af0 (mutant checks, no flow input) and 7268c44
(views of eco-4 and the pending list), and ``make signoff THREADS=6 SIGNOFF_ARGS=--record``
ran sign-off and the project's own checks (runs/signoff_eco4.rst). Then
``signoff run signoff/fansipan_vaa.toml --release -j 6`` ran on the same build, with the
renewed runs/signoff.csv in the working tree (committed afterwards as 1dcec53, unchanged)::

   FAIL  clocks       14 of 16 items passed, 394 s
           fail slew/func/TT: 102.67 ps (at most 60), output_packer/m_axis_tdata[58]$_DFF_P_/CLK; 75 of 4371 pins over
           fail slew/shift/TT: 102.67 ps (at most 60), output_packer/m_axis_tdata[58]$_DFF_P_/CLK; 75 of 4371 pins over
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fansipan_vaa (not signed off): 28 passed; failed: clocks; not applicable: lock,
   frozen, antenna, levels, faults

Its figures equal those of signoff-4 and of the README's targets table: setup +25.3 ps, hold
+15.0 ps, power 60.5 mW (estimate), 256 cycles per cell, die 23,422 um2, cell area
7,818.3 um2. The record check passed on all 18 figures.

The lock check was not applicable in the clone, which has no reference copy of the locked
limits beside it. The rebuild also reproduced the figures of the earlier runs place-4,
cts-4, groute-4, droute-3 and final-3 exactly, at 8 threads. The clock tree change of commit
c66f083 came after this attempt and is not part of it.
