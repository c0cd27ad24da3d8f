Release 1.4: the port-register clock budget met again
=====================================================

Release 1.4 is the layout of release 1.3's RTL with a mended clock tree stage: the back end
from the clock tree stage on (runs cts-10 to eco-10, on the flow of commit de11c4a) and its
sign-off run signoff-10. RTL, constraints, floorplan, placement and scan are those of
release 1.3 (eco-9, commit 658c753), whose build folder the run continued from.

The miss
--------

On eco-9 the project's own clock tree check failed its stream port register item:
``436 registers from -17.9 to +30.0 ps of the mean, deviation 30.0 ps; limit 30``, the
latest ``output_packer/entries[0].shifted[3]`` at +30.01 ps on ``port_clock_early_0``.
Release 1.2 (eco-8) had the same registers from -22.7 to +20.8 ps.

The clock tree stage's late step moves each port register that its estimate puts above
+16 ps one buffer up its tree, onto a copy of the buffer that feeds its leaf buffer. In
cts-9 its one pass moved 65 output packer registers onto six ``BUFx16f_ASAP7_75t_SL``
copies of ``clkbuf_0_output_packer/entries[1].entry_clock``. All six hang on the net of
that buffer's driver, the ``ICGx4_ASAP7_75t_SL`` clock gate of output packer entry 1, and
lie 70 um apart along the south edge. The gate then drove seven ``BUFx16f`` inputs where it
had driven one, and its output slowed so much that the registers on the copies arrived at
up to +32.5 ps at the stage's estimate, later than the +30.2 ps they had on their leaves
before the move. The stage printed a warning and went on.

Measured on cts-9's database with the stage's estimate (placement parasitics, clock wires
on M5), by a script outside the repository, the latest register on the copies against the
gate's size and the copies' place:

.. list-table::
   :header-rows: 1

   * - gate
     - copies at their registers' centroid
     - copies beside the gate
   * - ``ICGx4`` (as built)
     - +32.7 ps
     - +22.6 ps
   * - ``ICGx5``
     - +28.3 ps
     - +20.7 ps
   * - ``ICGx6p67DC``
     - +16.1 ps
     - +11.2 ps
   * - ``ICGx8DC``
     - +13.1 ps
     - +9.4 ps

In none of these cases did a port register fall below -19.7 ps.

The mend
--------

flow/cts.tcl (de11c4a): after each late pass, every driver of a net that gained copies is
sized within its family (``ICGx4``, ``ICGx5``, ``ICGx5p33DC``, ``ICGx6p67DC``,
``ICGx8DC``, or ``BUFx12``, ``BUFx12f``, ``BUFx16f``, ``BUFx24``, all SLVT) to the weakest
master at which the registers on its copies meet the copy limit of +23.5 ps and no port
register lies below the early limit of -20 ps, each size measured on the stage's estimate.
If no size meets both, the one that gives the copies the earliest latest register is kept.
After the late step the stage checks the leaf (+16 ps), copy (+23.5 ps) and early (-20 ps)
limits and stops with an error when one is missed; it used to warn. The limits and the
routed check (30 ps, ``checks/clock_tree.tcl``) are unchanged.

The stop was seen once on the bad case: a copy of flow/cts.tcl with no sizes listed, run
outside the repository on eco-9's scan database, printed ``cts: latest port registers +15.0
ps on the tree's leaves (limit +16.0), +32.5 ps on copies (limit +23.5), earliest -19.6 ps
(limit -20.0)`` and ended ``Error: cts.tcl, 596 cts: port registers outside their limits
after the late step``.

The build
---------

``make eco THREADS=8`` in the build folder of eco-9, whose stamps held synthesis to scan
unchanged, ran the clock tree stage and everything after it. Stage times in seconds: clock
tree 388, global route 864, detailed route 5,038, fill and final report 115, GDS 12, ECO
2,921.

The clock tree stage printed::

   cts: late pass 1 moved 65 port registers onto 6 copies
   cts: output_packer/entries\[1\].entry_gate/gate_cell as ICGx4_ASAP7_75t_SL: its copies' latest port register +32.5 ps, earliest port register -19.6 ps
   cts: output_packer/entries\[1\].entry_gate/gate_cell as ICGx5_ASAP7_75t_SL: its copies' latest port register +28.1 ps, earliest port register -19.6 ps
   cts: output_packer/entries\[1\].entry_gate/gate_cell as ICGx5p33DC_ASAP7_75t_SL: its copies' latest port register +20.6 ps, earliest port register -19.5 ps
   cts: driver output_packer/entries\[1\].entry_gate/gate_cell of 6 copies sized from ICGx4_ASAP7_75t_SL to ICGx5p33DC_ASAP7_75t_SL
   cts: latest port registers +15.1 ps on the tree's leaves (limit +16.0), +20.6 ps on copies (limit +23.5), earliest -19.5 ps (limit -20.0)

.. list-table::
   :header-rows: 1

   * - stage
     - eco-10 (release 1.4)
     - eco-9 (release 1.3)
   * - clock tree, setup / hold SS / hold FF
     - +12.6 / +30.1 / +11.8 ps (62,661 cells)
     - +12.6 / +30.1 / +11.8 ps (62,645 cells)
   * - global route, setup / hold SS / hold FF, overflow
     - +6.5 / +39.2 / +18.4 ps, 0
     - +6.4 / +39.2 / +16.8 ps, 0
   * - detailed route, violations by iteration
     - 21,578 4,114 3,481 188 17 3 2 2 0
     - 21,781 4,486 3,542 246 45 6 6 0
   * - final, flow's extraction, setup / hold SS / hold FF
     - +18.5 / +34.8 / +8.8 ps
     - +18.5 / +10.5 / -8.5 ps
   * - post-route ECO
     - 7 slew buffers in 6 nets, 6 hold buffers, 13 cells changed, 132 nets unrouted (18 for a pin at a GCell line), one route: 899 511 501 6 0; own extraction +18.6 ps setup at SS, +13.7 ps hold at FF
     - 4 slew buffers in 3 nets, 23 hold buffers, 27 cells changed, one route
   * - sign-off setup / hold (worst corner)
     - +18.6 ps (inside the predictor's products) / +11.0 ps (FF, ``scan_in[6]`` into its first flop)
     - +11.7 ps / +14.7 ps (FF)

Port registers from estimate to extraction
------------------------------------------

``runs/port_register_offsets.tcl`` on each clock tree database (the stage's estimate) and on
the routed database with sign-off's SS extraction, compared by
``runs/port_register_drift.py``:

.. list-table::
   :header-rows: 1

   * - build
     - clock tree estimate
     - routed, sign-off's extraction
     - move on copies
     - move on leaves and delay buffers
   * - eco-9 (cts-9 to eco-9, signoff-9's SPEF)
     - -19.6 to +32.7 ps of 279.3 ps
     - -17.9 to +30.0 ps of 276.0 ps
     - -6.3 to -2.2 ps
     - -11.1 to +4.1 ps
   * - final-10 (cts-10 to final-10, sign-off's extraction of final-10)
     - -19.5 to +20.8 ps of 279.2 ps
     - -18.6 to +17.9 ps of 274.2 ps
     - -4.3 to -2.6 ps
     - -12.3 to +2.8 ps
   * - eco-10 (cts-10 to eco-10, signoff-10's SPEF)
     - -19.5 to +20.8 ps of 279.2 ps
     - -19.1 to +17.7 ps of 274.6 ps
     - -3.5 to -2.1 ps
     - -12.6 to +2.5 ps

The largest moves toward the early side, -11.1 ps on eco-9 and -12.6 ps on eco-10, are
larger than the 5.0 ps that the early limit assumes (specification, Repair margins), but
fell on the same three ingress event registers (``short_cell_event``,
``long_cell_event``, ``fragment_event``) of one trunk-register leaf, at +8.2 and +8.4 ps,
far from that limit.

How the release ran
-------------------

1. ``make views-commit VIEWS_RUN=eco-10 THREADS=8`` ran sign-off's extraction, built the
   views, checked them (check-views: 15 passed) and copied the LEF abstract and the two
   Liberty models into views/. The layout picture was drawn by the command of ``make
   layout-image IMAGE_STAGE=eco``. Both were committed as fd3def8.
2. ``make -k signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` found every stage
   and view up to date and ran sign-off (signoff-10) and the own checks::

      PASS  slack        36 of 36 items passed, 148 s
      PASS  clocks       16 of 16 items passed, 283 s
      PASS  ir           2 of 2 items passed, 596 s
      SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   Own checks: scan_shift 34 passed, reset_x 64 (RTL) and 65 (eco-10 netlist),
   window_report 1, predictor_loop 1 and 1, floorplan 25 passed and 1 skipped, slvt_share 1,
   utilization 7 passed and 3 skipped, clock_tree 3 passed::

      PASS  core_clk mean insertion            mean 274.6 ps over 4301 register clock pins; limit 300
      PASS  stream port registers              436 registers from -19.1 to +17.7 ps of the mean, deviation 19.1 ps; limit 30

   The renewed runs/signoff.csv, with the pending row of the port registers removed, was
   committed as 40ec254.
3. On 40ec254, ``signoff run signoff/fansipan_vaa.toml --release -j 12 --out
   build/signoff/release``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  mutants      2 of 2 items passed, 575 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults

   Its figures equal signoff-10's (setup +18.6 ps, hold +11.0 ps, power 67.41 mW, cell area
   7,795.4 um2, wire length 379,191 um). README.md, doc/integration.rst and this record were
   edited while it ran; none of them is an input of sign-off.

What failed or went unchecked
-----------------------------

- Release 1.4 rests on one build, continued from release 1.3's build folder. No build from
  an empty folder was made of it, and its stage outputs were not compared with another
  build's.
- The limits of the clock tree stage were not derived again from the moves above.
- Hold at FF fell from +14.7 ps (release 1.3) to +11.0 ps, on a scan input path.
- The Liberty models of eco-10 were not held against eco-9's entry by entry.
- IR drop at 2 mW per grid plane was not measured.
- ``make mutant-equivalence`` was not run again, since the RTL did not change.
