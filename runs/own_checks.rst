Project checks on the floorplan and the first placement
=======================================================

The checks in checks/ cover the targets that the sign-off command does not measure: the
floorplan and scan targets, the SLVT share, the utilization of the core and of the window
region, the predictor loop latency, and the flow's own assertions after global placement.
Each prints one line per item (PASS, FAIL or SKIP with its figure, INFO for a figure alone)
and exits non-zero on any failure, on a missing input or when nothing could be judged.
``make check-floorplan-STAGE``, ``check-utilization-STAGE``, ``check-slvt-STAGE``,
``check-predictor-loop`` and ``ci-place`` (checks/checks.mk) run them.

All runs below used the synthesized netlist and the floorplan of ``WINDOW_COLUMNS`` = 12, a
global placement made from that floorplan by a copy of the flow's global placement step (now flow/gpl.tcl), and the first legalized
placement of flow/place.tcl, each copied into build/checks/ first. Each check was then shown
to fail on a bad input made there by a short odb script, or on a copy of the RTL synthesized
there.

Results on the design
---------------------

The floorplan holds every target it can show at this stage::

    PASS  core aspect ratio                  2.195 (219.834 x 100.170 um; target 2.2 within 2%)
    PASS  starting utilization               52.0% (cells 6733.3 um2, macros 4716.2 um2, core 22020.8 um2); target 52 within 1.5 points
    PASS  macro order                        channel cossin plane0 plane3 plane1 plane4 plane2 plane5 gap
    PASS  bank pair channels                 plane0|plane3 12.000 um, plane1|plane4 12.000 um, plane2|plane5 12.000 um (target 12 um, pins facing)
    PASS  gap table east strip               13.500 um (target 12 to 15), pins east, other macros in it: none
    PASS  macro keep-outs                    rows kept at least 2.000 um from every macro (0 hard blockages, at least 1 um needed)
    PASS  south pins                         141 pins in the order of flow/south_pin_order.txt, west to east
    PASS  west pins                          121 of 121 register port, clock, reset and scan pins on the west edge
    FAIL  routing layer setting              none in the database and no set_routing_layers -signal in flow/*.tcl
    PASS  every flop a scan flop             4370 SDFH flops, 0 other flops, 0 latches
    SKIP  scan chains                        not stitched yet: no scan_in port reaches a scan input

The one failure is real. No flow script sets the signal layers, so global placement leaves
the database at its default (``database: signals up to Pad`` on the placed copy), and
routability-driven placement and global routing would then count M8 and M9 for signals. A
``set_routing_layers -signal M2-M7`` before global placement stores M7 in the database, where
the check reads it.

The predictor loop measures four register stages on the synthesized netlist: the window
slots, ``multiply_sample`` (128 flops), the four product registers (432) and
``predict_data`` (32). The SLVT share is 0% at the floorplan and after global placement,
where the core utilization is 54.3% with taps and the window region 53.0%. After
legalization they are 54.5% and 53.1%, with 40,913 of the 41,585 window and predictor cells
inside the region. The placement stage dissolves ``window_group`` before legalization, so the
group's own density and containment are SKIP there and judged at the floorplan (50.0%).

The flow's assertions after global placement found two faults. The timing-driven placement
keeps the repair buffers that it inserts (+5.4% of cell area), and none of those 10,020 cells
has its supply pins on VDD or VSS, because nothing runs ``global_connect`` after them. The
legalized placement has the same fault (21,102 supply pins, the port buffers and repair
buffers included). And ``check_setup`` names the three reset synchronizers' first stages as
unconstrained, although a ``set_max_delay`` from the reset pins times them (slack 968 ps).
The check now counts an endpoint as unconstrained only when no path to it is timed, and lists
those three as timed by an exception alone. A copy of the database with ``global_connect``
run after placement passes all four assertions.

Negative cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - check
     - bad input
     - failing lines
   * - floorplan.tcl
     - floorplan copy with plane 0 turned R0, plane 4 moved 3 um west, ``cfg_req`` moved to
       the north edge, ``s_axis_tdata[0]`` and ``[1]`` swapped, one scan flop rebuilt as
       DFFHQN
     - ``FAIL macro orientation plane0 R0, control pins west high``;
       ``FAIL bank pair channels ... plane1|plane4 9.000 um``;
       ``FAIL south pins ... first difference at position 0: s_axis_tdata[1] where
       s_axis_tdata[0] is listed``; ``FAIL west pins 120 of 121 ... elsewhere: cfg_req``;
       ``FAIL no pins north, east or unplaced north 1``;
       ``FAIL every flop a scan flop 4369 SDFH flops, 1 other flops``
   * - floorplan.tcl, chains
     - floorplan copy stitched into 16 chains, then 2 flops moved from the last chain to the
       first
     - balanced: ``PASS scan chains 16 of 16 chains, lengths 273 to 274, 4370 of 4370 scan
       flops on a chain``; moved: ``FAIL scan chains ... lengths 271 to 276``
   * - slvt_share.tcl
     - floorplan copies with exactly 13,756 and 13,757 of 55,024 cells swapped to SLVT
     - ``PASS SLVT share 25.000% (13756 of 55024 cells; limit 25%)``;
       ``FAIL SLVT share 25.002% (13757 of 55024 cells; limit 25%)``
   * - utilization.tcl
     - floorplan copy with the window region rebuilt at half its width
     - ``FAIL window group density 100.0% (4638.2 um2 of window_group cells); target 50
       within 5 points`` (the design: 50.0%)
   * - predictor_loop.tcl
     - RTL copy with one more register between the rounding and ``predict_data``,
       synthesized in build/checks/
     - ``INFO stage 4 registers predictor/late_real (16), predictor/late_imag (16)``;
       ``FAIL predictor loop 5 register stages from a slot read to a slot write``
   * - flow_sanity.tcl
     - global placement copy with plane 3 pushed 14 um west onto plane 0 and left PLACED,
       read with an SDC that drops the stream output delays and adds a misspelt port and a
       filter that matches nothing
     - ``FAIL SDC objects all match 3: [WARNING STA-0366] port 's_axis_tvalid_n' not
       found.; ... empty: get_ports -filter {direction == output} s_axis_tdata*``;
       ``FAIL no unconstrained endpoint 67 in func: m_axis_tdata[0], ...``;
       ``FAIL macros legal ... planes[0] ... overlaps ... planes[3] ...; check_placement:
       [WARNING DPL-0005] Overlap check failed (1).``

The commands were of the form ``ODB=build/checks/negative/bad_floorplan.odb STAGE=floorplan
openroad -no_init -no_splash -threads 4 -exit checks/floorplan.tcl``, with ``NETLIST=`` for
the predictor loop and ``SDC=`` for the flow assertions.

Not judged yet
--------------

The scan chains are stitched after placement, so the chain item stays SKIP until then; it
was exercised only on the stitched copies above. No database has signal wires or guides yet,
so that item is SKIP too. ``check_power_grid``
judges the grid with the macros and taps only, because the globally placed cells are off
their rows.

The CI script (.ci/run) was not run end to end. Its sections were run one at a time: the
model tests (37 passed), the case check, the documents' check, ``signoff run`` with
``--only lock,design,bench`` (SIGNOFF PARTIAL, 3 passed), the global placement with the flow
assertions, and ``signoff run --early`` on the global placement (SIGNOFF PARTIAL, 5 passed).
``make unit`` and the mutants check were not run. The global placement alone took 9 min 25 s
on 4 threads, most of it in the timing-driven repair, and the flow assertions 1 min 23 s.

Checks added or changed after the first placement
-------------------------------------------------

checks/window_report.tcl reports the window's cell count, its placed bounding box and the worst
slack from the window slots to the multiplier registers, and fails when that slack is negative.
On the clock-tree database it gave +447.5 ps. Read with a copy of the SDC whose core_clk period
is 500 ps (build/checks/negative/fast_clock.sdc), it failed as it should::

   FAIL  read-to-multiplier slack           -52.5 ps at SS, window/read_trees[0].node[3546]$_DFF_P_/QN to predictor/multiply_sample[122]$_SDFF_PP0_/D
   window_report: 0 passed, 1 failed, 0 skipped

checks/utilization.tcl first counted fill cells together with taps, so on the finished layout
it read 94.7% "with taps" and failed although the cells and taps fill 57.1% of the core. Fill
now takes no part in utilization, and the finished layout reads 56.7% (57.1% with taps).

checks/views.tcl (``make check-views``) compares the hand-off views with the database: the
ports of the LEF, of both Liberty models and of the netlist, with their directions, the
supply pins, the LEF size against the die, the absence of taps and fill in the netlist, each
model's voltage and temperature against the kit's library of its corner, and FF clock-to-output
at most 0.90 of SS in every table. On views built from a copy of the clock-tree database with
estimated parasitics it passed its 15 items. With the SS model replaced by a copy from which the
``cfg_ack`` pin group had been cut, it failed::

   FAIL  liberty SS pins missing 1: cfg_ack
   FAIL  liberty FF below SS ... failing: 2 arcs only in FF

A model written with both corners loaded, a LEF with its size edited and a netlist written with
its taps failed the matching items too. Built from run final-2 and from run eco-3 with
sign-off's parasitics, the views passed all 15 items.
