Release 1.3: new layout with STATUS.SATURATED and the read-data mend
====================================================================

Release 1.3 is a new layout of the whole block from RTL (run eco-9 and its sign-off run
signoff-9), built from an empty build folder at 8 threads. Its RTL differs from release
1.2 in two ways: ``STATUS.SATURATED``, which had been built as a functional ECO on release
1.2's layout (run saturated-1, runs/saturated_eco.rst, never released), and a mend of the
register port's read data under a cfg reset. The mend needed either an ECO on the released
database or a new layout. A new layout from RTL that holds both changes was chosen, because
the ECO database of saturated-1 still had its routing violation open, and an ECO for the
mend would have been a second ECO on a database that a clean build had to make first.

Read data under a cfg reset
---------------------------

A read acknowledged at the 1st ``cfg_clk`` edge after ``cfg_rst_n`` fell returned 0 instead
of its value, and a read whose acknowledge the reset hid turned ``cfg_rdata`` to 0 at the
2nd edge, one edge before the specified clear and to a value that was neither its last one
nor the read's (interface, Resets). The core cleared its read data hold register under
``handshake_reset``, its own copy of ``cfg_rst_n`` in ``core_clk``, which acts 2 to 3 ns
after the pin falls. The ``cfg_clk`` side keeps loading ``cfg_rdata`` from that register
under its synchronized acknowledge until its own copy of the reset acts, at the 2nd
``cfg_clk`` edge, up to 8 ns after the fall. Between the two cases the clear could also
meet the capturing edge, where the hold exception and the qualified crossing both rested on
the register being stable.

Fix (658c753). ``read_hold`` has no reset: an access alone loads it, so it is stable from a
core cycle before the acknowledge until the next access is performed, a cfg reset
included. ``table_read_pending`` keeps its reset. The SDC comment and the crossing's reason
now say why the register is stable through a cfg reset.

Test. The ``+test=cfg_reset`` run goes on with a sweep: it writes 0x5A5A_1234 to the
cosine/sine word 0x3007, leaves 0x0000_0035 in ``cfg_rdata`` from a ``GAP_COUNT`` read,
raises a read of 0x3007 and drops ``cfg_rst_n`` for at least 33 ns at one of 88 points
125 ps apart, from 1.77 to 4.48 ``cfg_clk`` cycles after the edge that samples ``cfg_req``,
at four phases of ``cfg_clk`` against ``core_clk`` (352 points). At every ``cfg_clk`` edge it
requires that an acknowledge rises only at the 1st edge and carries 0x5A5A_1234, that
``cfg_ack`` is low from the 2nd edge, that ``cfg_rdata`` shows only 0x0000_0035 or
0x5A5A_1234 up to the 2nd edge and 0 from the 3rd, and that a read in the first cycle after
the reset returns 0x5A5A_1234. The run fails unless some points see the acknowledge at the
1st edge and some see none.

.. list-table::
   :header-rows: 1

   * - RTL
     - points failed (of 352)
     - result
   * - 2262bc6 (read_hold cleared under the handshake reset)
     - 176: every fall between S+2 and S+3 at all four phases (cfg_rdata 0 at the 2nd
       edge), and falls from 0.06 to 1.06 ns after S+3 at one phase, up to 1.81 ns at
       another (acknowledge with 0)
     - ``BENCH FAIL: 176 errors``
   * - 658c753
     - 0 (128 points acknowledged at the 1st edge, 160 not acknowledged)
     - ``BENCH PASS``

Two further broken copies of the RTL, one that never clears ``cfg_rdata`` and one whose
``cfg_ack`` is not held low by the reset, failed 88 and 80 points of the same run. These
copies were built outside the repository and are not kept.

The build
---------

The whole flow ran once, with ``make eco THREADS=8 SIGNOFF_THREADS=8`` from an empty build
folder on the RTL and flow of 658c753 (placement stages at their own ``PLACE_THREADS`` of 8).
Stage times in seconds: synthesis 146, floorplan 11, global placement 475, placement 116,
scan 5, clock tree 363, global route 874, detailed route 5,840, fill and final report 125,
GDS 11, ECO 3,089. A CI run on a fresh clone used up to 8 more threads during the first
40 minutes of detailed routing, which lengthened its first iteration.

.. list-table::
   :header-rows: 1

   * - stage
     - eco-9 (release 1.3)
     - eco-8 (release 1.2)
   * - placement, setup at SS
     - -7.3 ps (58,456 cells)
     - +1.9 ps (58,533 cells)
   * - clock tree, setup / hold SS / hold FF
     - +12.6 / +30.1 / +11.8 ps
     - +14.7 / +25.3 / +11.9 ps
   * - global route, setup / hold SS / hold FF, overflow
     - +6.4 / +39.2 / +16.8 ps, 0
     - +4.5 / +41.9 / +17.6 ps, 0
   * - detailed route, violations by iteration
     - 21,781 4,486 3,542 246 45 6 6 0
     - eight iterations to 0
   * - final, flow's extraction, setup / hold FF
     - +18.5 / -8.5 ps
     - +24.6 / +4.0 ps
   * - post-route ECO
     - 4 slew buffers in 3 nets, 23 hold buffers, 27 cells changed, 176 nets unrouted
       (18 for a pin at a GCell line), one route: 927 512 503 11 4 0
     - 3 slew and 13 hold buffers, 16 cells changed, one route
   * - sign-off setup / hold (worst corner)
     - +11.7 ps (``m_axis_tready`` into the output packer) / +14.7 ps (FF)
     - +25.5 / +13.0 ps

The clock tree stage printed ``cts: latest port registers +15.0 ps on the tree's leaves
(limit +16.0), +32.5 ps on copies (limit +23.5)`` and ``cts: warning: late port registers
above their limit after 3 passes``. Its late passes had moved 65 port registers onto six
copies of their leaf buffers, and on this netlist the copies of the output packer's
registers stayed late.

How the release ran
-------------------

1. ``make views-commit VIEWS_RUN=eco-9 THREADS=8`` ran sign-off's extraction, built the
   views, checked them (check-views: 15 passed) and copied the LEF abstract and the two
   Liberty models into views/. ``make layout-image IMAGE_STAGE=eco`` (its command, run by
   hand while the views build held make's stamps) drew the layout picture. Both were
   committed as 84a4b4a.
2. ``make -k signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` found every stage
   and view up to date and ran sign-off (signoff-9) and the own checks::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 0 s
      ...
      PASS  ir           2 of 2 items passed, 598 s
      SIGNOFF PASS fansipan_vaa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   Own checks: scan_shift 34 passed, reset_x 64 (RTL) and 65 (eco-9 netlist), window_report
   1, predictor_loop 1 and 1, floorplan 25 passed and 1 skipped, slvt_share 1, utilization 7
   passed and 3 skipped, clock_tree 2 passed and 1 failed::

      FAIL  stream port registers              436 registers from -17.9 to +30.0 ps of the mean, deviation 30.0 ps; limit 30

   The latest register is ``output_packer/entries[0].shifted[3]`` at +30.01 ps, on
   ``port_clock_early_0`` (a ``BUFx16f_ASAP7_75t_SL`` copy of the clock tree stage). The
   renewed runs/signoff.csv and a row for the miss in signoff/pending were committed as
   1ca4e2a.
3. On 1ca4e2a, ``signoff run signoff/fansipan_vaa.toml --release -j 12 --out
   build/signoff/release``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 595 s
      PASS  mutants      2 of 2 items passed, 629 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS fansipan_vaa: 30 passed; not applicable: frozen, antenna, levels, faults

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - README (signoff-9)
     - release 1.2 (signoff-8)
   * - setup at SS
     - +11.7 ps
     - +11.7 ps
     - +25.5 ps
   * - hold, worst corner (FF)
     - +14.7 ps
     - +14.7 ps
     - +13.0 ps
   * - power at TT (estimate)
     - 67.43 mW
     - 67.4 mW
     - 67.71 mW
   * - IR drop, VDD / VSS
     - 2.985% / 2.957%
     - 2.985% / 2.957%
     - 2.98% / 2.95%
   * - cell area
     - 7,803.1 um2
     - 7,803.1 um2
     - 7,843.4 um2
   * - wire length
     - 3.7941e+05 um (as printed)
     - 379,410 um
     - 378,931 um
   * - stream port registers at SS (own check, not part of the release run)
     - not judged
     - -17.9 to +30.0 ps of the mean (+30.01 ps, missed)
     - -22.7 to +20.8 ps

What failed or went unchecked
-----------------------------

- The clock tree check's stream port register item fails by 0.01 ps (above). A fix in the
  clock tree stage would rerun the back end from there, about three hours at 8
  threads, and was not tried.
- Release 1.3 rests on one build. No second build was made to show that its stage outputs
  repeat, and runs/stage_hashes.sh was not compared against another listing.
- The sign-off run and the release run read the files of 84a4b4a and 1ca4e2a. README.md and
  doc/integration.rst were edited while the release run ran; neither is an input of
  sign-off.
- The Liberty models of eco-9 were not held against release 1.2's entry by entry.
- IR drop at 2 mW per grid plane was not measured.
