=========================
Fansipan-VAA integration
=========================

The SoC has one instance of ``fansipan_vaa``, a hard block with nine SRAM macros
inside. It abuts the radar interconnect stop along its south edge and reaches the
host of its register port on its west edge. RTL freeze was declared on the RTL of
commit 02f6138, and the outline was fixed with it. The RTL has changed since then for
``STATUS.SATURATED`` and for the register port's read data under a cfg reset, but the
outline has not. The die measures 224.154 by 104.490 um around a core of 219.834 by
100.170 um. The specification gives the design, and the interface document gives every
port and register rule.

The figures in this note come from run eco-10, the post-route ECO (one round) of the
release 1.4 build (RTL of commit 658c753, flow of commit de11c4a), and from the whole
sign-off run on its database and GDS (signoff-10 in the table of runs), which ended
SIGNOFF PASS with 29 checks passed. Setup passes by 18.6 ps at SS and hold by 11.0 ps
at the worst corner (FF). The project's own checks all pass on the same database, the
specification's clock budgets among them (see Insertion delay). The few figures that
were not measured on eco-10 are marked with their run.

Pins
----

The block has 262 signal pins, 141 on the south edge and 121 on the west edge. The
north and east edges carry no signal pins.

South edge
~~~~~~~~~~

Both streams face the interconnect stop, whose ports are frozen. The stop puts the
input stream first from the west, then the output stream, and within each bus bit 0
lies westmost. We wrote that order into ``flow/south_pin_order.txt``, one pin a line
from west to east, and ``flow/floorplan.tcl`` places the south pins from that file
alone. The specification includes the file in its section on pin placement, and
``checks/floorplan.tcl`` holds the placed pins against it.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Pins, west to east
     - Count
     - Interface
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[63]``
     - 64
     - channel input
   * - ``s_axis_tuser[0]`` to ``s_axis_tuser[6]``
     - 7
     - channel input
   * - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 3
     - channel input
   * - ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``
     - 64
     - grid output
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3
     - grid output

Each south pin is an M5 shape 0.024 um wide and 0.192 um deep at the die edge. The
pins are spread evenly over the core's width, about 1.548 um apart and rounded to the
M5 tracks. In the LEF abstract of run eco-10, measured from the die's lower left
corner, the input stream runs from x = 3.708 um (``s_axis_tdata[0]``) to 116.700 um
(``s_axis_tready``) and the output stream from 118.284 um (``m_axis_tdata[0]``) to
220.428 um (``m_axis_tready``).

West edge
~~~~~~~~~

The west edge holds three groups of M4 pins, 0.192 um deep and 0.024 um wide. The
clocks and resets sit at the middle of the logic band, where the ``core_clk`` trunk
starts, with the register port above them and scan below.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - Group
     - Pins, top to bottom
     - Count
     - y in run eco-10 (um)
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[0]`` to ``[15]``, ``cfg_wdata[0]`` to
       ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``
     - 83
     - 99.516 to 34.044
   * - clocks and resets
     - ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, ``core_clk``
     - 4
     - 32.124 to 30.348
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
       ``[15]``
     - 34
     - 26.556 to 4.812

Signals inside the block use M1 to M7. The supply pins are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - Streams and all processing. Setup is signed off with 30 ps of
       uncertainty.
   * - ``cfg_clk``
     - 250 MHz
     - 100 MHz
     - Register port only. Setup is signed off with 120 ps of uncertainty.

The two clocks are asynchronous, and the block crosses between them only through
its own synchronizers. The chip needs no phase relation between them and times no
path from one to the other at the block's pins. A chip that derives ``cfg_clk`` from
``core_clk`` by a divider can keep doing so, and the block still treats the two as
asynchronous. The register port is timed against ``cfg_clk`` at the block's own pin.

Insertion delay
~~~~~~~~~~~~~~~

The chip balances its own tree against the block's insertion delay, the arrival of
the clock at the block's registers after its clock pin. ``checks/clock_tree.tcl`` takes
the rising edge at every register clock pin, midway between early and late arrival, and
gives the mean, the earliest and the latest. The check drives each clock pin through the
SDC's ``BUFx4_ASAP7_75t_R``, whose own delay is included. The rows are of run eco-10
with sign-off's SPEF of signoff-10 at each corner (the FF rows with ``CORNER=FF``,
which the check reports but does not judge). The Liberty models are timed without the
driver, and give eco-10's earliest and latest arrival as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 14 14 14

   * - Clock
     - Corner
     - Run
     - Registers
     - Mean (ps)
     - Min (ps)
     - Max (ps)
   * - ``core_clk``
     - SS
     - eco-10
     - 4,301
     - 274.6
     - 220.1
     - 312.4
   * - ``cfg_clk``
     - SS
     - eco-10
     - 88
     - 123.0
     - 119.5
     - 127.0
   * - ``core_clk``
     - FF
     - eco-10
     - 4,301
     - 195.3
     - 153.1
     - 228.2
   * - ``cfg_clk``
     - FF
     - eco-10
     - 88
     - 79.3
     - 76.4
     - 82.2

On eco-10 the mean ``core_clk`` insertion at SS meets the block's own target of
300 ps. The 436 stream port registers lie from -19.1 to +17.7 ps of that mean, within
the 30 ps that the specification allows. The earliest of them is
``ingress/beat_data[59]`` and the latest ``output_packer/entries[0].shifted[55]``.
Sixty-five output packer port registers, among them the latest, hang on
``port_clock_early_0`` to ``port_clock_early_5``. These are copies of a tree buffer that
the clock tree stage makes for port registers that would otherwise arrive late. They
are driven by the clock gate of output packer entry 1, which that stage sized for their
load. Sign-off's own port-skew item, against 50 ps, passes with 36.7 ps. The 84
``cfg_clk`` port registers lie from -3.6 to +4.0 ps of their mean. At FF the stream
port registers lie from -11.5 to +8.5 ps of the mean and the ``cfg_clk`` port
registers from -2.9 to +2.9 ps. The latest ``core_clk`` arrival (312.4 ps at SS) is at
``window/read_trees[0].node[3330]``, a register of the window's read trees. The check
does not name it, and it was found by a query in a timing session set up as the
check's. The check also lists the clock pins of the nine SRAM macros, which at SS
arrive 4.9 to 30.9 ps before the ``core_clk`` mean.

Port timing
-----------

The port budgets count from the clock edge at the block's registers, taken at the
mean arrival over all registers of the clock. The SDC names the register nearest that
mean as the reference pin of every port delay. When the chip balances its tree to
the insertion delay above, that edge is the one at the stop's own flops. The stream
inputs may then arrive 380 ps after the ``core_clk`` edge, and the stream outputs,
both ready signals included, are valid 420 ps before the next one. The register
port has 2.0 ns outside the block in each direction on ``cfg_clk``. Hold is checked
with 0 ps outside. The block is timed with its inputs driven by
``BUFx4_ASAP7_75t_R`` and its outputs loaded with 4 fF.

The table gives the worst slack of the port paths in ``func`` mode of run eco-10, from
the timing tables of sign-off run signoff-10 (``timing/func/SS`` and ``timing/func/FF``
in its output folder), grouped by port by ``runs/port_timing.py``. Those tables hold the
worst path to each endpoint, so a port path that is no endpoint's worst is not seen. On
run eco-3 a separate OpenROAD session that searched the paths from and to each group
gave the same figures as sign-off's tables. That comparison was not repeated on eco-4 or
later runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 11 13 13 12 13

   * - Ports
     - Count
     - Outside
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - stream inputs (``s_axis_*``, ``m_axis_tready``)
     - 74
     - 380 ps
     - 55.3
     - 243.9
     - 56.0
     - 12.0
   * - stream outputs (``m_axis_*``, ``s_axis_tready``)
     - 67
     - 420 ps
     - 145.1
     - 313.0
     - 112.2
     - 55.0
   * - register port inputs
     - 50
     - 2.0 ns
     - 1,664.4
     - 1,755.9
     - 42.2
     - 15.0
   * - register port outputs
     - 33
     - 2.0 ns
     - 1,608.6
     - 1,740.1
     - 84.3
     - 40.7

The tightest port for setup is ``m_axis_tready`` at SS, with 55.3 ps left on its path
into ``output_packer/entries[2].shifted[53]``. The block's worst setup path lies inside
the predictor and touches no port. Of the ports in the table, the tightest hold is
12.0 ps at FF on ``s_axis_tdata[46]``, and on the register port 15.0 ps at FF on
``cfg_req``. The block's worst hold path starts at the scan input ``scan_in[6]``, which
is also checked with 0 ps outside.

Power
-----

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's only supply pins, both on M9. Each has ten
vertical pins 1.6 um wide at a pitch of 21.6 um, over the core's height from y =
2.151 to 102.339 um. In the LEF abstract of run eco-10 the first pair lies at x =
6.36 um (``VSS``) and 9.56 um (``VDD``). The LEF abstract blocks M9, as every other
layer, over the extent of the block's shapes, so the chip's grid meets the block only
on these pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Power grid inside the block
   * - M1, M2
     - Rails along the standard-cell rows, 0.018 um wide.
   * - M4
     - The macros' own supply stripes, picked up by the M5 straps.
   * - M5, M6
     - Straps over cells and macros, 0.12 um (M5) and 0.288 um (M6) wide, a pair
       every 5.4 um.
   * - M7
     - Vertical straps 0.544 um wide, a pair every 21.6 um, which carry the vias
       from M6 to M8. Signals use the M7 tracks between them.
   * - M8, M9
     - Straps 1.6 um wide, a pair every 21.6 um, power only. The M9 straps are the
       supply pins.

IR drop
~~~~~~~

The block's share of the static IR drop is 3% of the supply on each rail, from its
M9 pins to the farthest cell, judged at the typical corner (0.7 V), that is 21 mV.
The chip's own grid drop up to those pins adds to it, so the chip must hold its
share of the total below the chip's limit less these 3%. In sign-off run signoff-10
on eco-10, with ideal supplies on the ten M9 pin shapes of each net and the power below,
the drop was 2.985% (20.9 mV) on ``VDD`` at ``grid_writer/planes[4].plane_sram/macro``
and 2.957% (20.7 mV) on ``VSS`` at ``grid_writer/planes[1].plane_sram/macro``. Both
figures are estimates, because they rest on the power of the SRAM macros, and they
count 3 mW for each of the seven ``fakeram7_256x32`` instances (see Power on the
workload), so each of the six grid planes is counted 1 mW above its 2 mW. The drop with
2 mW per plane was not measured on eco-10. On eco-7, a layout of release 1.1, 2 mW per
plane gave 2.49% on ``VDD`` and 2.47% on ``VSS``.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of run eco-10 (signoff-10) gives 67.41 mW at TT on the
testbench's workload run, with the activity of the final netlist in simulation and
sign-off's parasitics.
It is an estimate, because each SRAM macro has only a typical Liberty view. The
macros count that view's power plus the locked allowance of 3 mW for every instance
of each master. Sign-off adds macro power by master, and ``fakeram7_256x32`` serves
both the six grid planes (2 mW each in the specification) and the cosine/sine table
(3 mW), so the allowance counts each plane 1 mW high: 27 mW in all, against 21 mW at
2 mW per plane and 3 mW per table. Of the total, 32.95 mW is internal, 6.15 mW
switching and 1.31 mW leakage power from the Liberty views, and the remaining 27.0 mW
is that allowance for the macros. Run eco-7 (signoff-7), with 2 mW for every
``fakeram7_256x32`` instance, read 60.7 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Group (run eco-10, TT)
     - Power (mW)
   * - clock network
     - 3.19
   * - registers
     - 2.52
   * - combinational logic
     - 9.25
   * - SRAM macros
     - 52.45
   * - total
     - 67.41

The figure averages over the steady-state window that the testbench marks, from
46,530 to 48,322 ns of the 49.1 us workload run, while the block streams. The
logic outside the macros takes 15.0 mW of it. The 47.8 mW of run eco-3 averaged over
the whole run, most of which passes while the tables are loaded, so the two figures
do not compare. Glitch power is not counted.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active-low inputs, each
synchronized inside the block. Both must be asserted at power-up, and they can be
released in either order. The core side of the register handshake is reset by
``cfg_rst_n`` alone, so that a core reset never repeats or drops an access, and until
``cfg_rst_n`` has been asserted once that side is unknown and could perform a
register write. ``core_clk`` must run while ``core_rst_n`` is low, and both clocks
while ``cfg_rst_n`` is low. After power-up each reset can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (4 ns)
     - Turns the block off and loses every cell and grid in flight. Registers
       return to their reset values, and the tables keep their contents. A register
       access that arrives meanwhile waits and is performed after the reset, and an
       access already acknowledged is not repeated.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (32 ns)
     - Returns both sides of the register handshake to idle. An access in flight
       is acknowledged only at the 1st ``cfg_clk`` edge after the pin falls, with
       its read data, and never from the 2nd, although the core may already have
       performed it. ``cfg_rdata`` reads 0 from the 3rd edge. The streams keep
       running.

The ``cfg_rst_n`` minimum is a hard rule. A shorter pulse can let the block repeat
a register access that had already finished. The host must hold ``cfg_req`` low
when ``cfg_rst_n`` rises. From the 3rd rising edge of a domain's clock after its
reset pin falls, no port of that domain completes a transfer. A core reset in
mid-grid cuts the grid short without ``m_axis_tlast``, so the downstream should be
reset with the block or discard the partial grid.

Bring-up
--------

#. Release both resets and read ``STATUS``, which returns 0x0000_0001 (IDLE).
#. Load the channel table (two words per entry, word 1 last), the cosine/sine table,
   and the gap table (four words per entry, word 3 last, entries sorted by rising
   gap position). The tables are written only while the block is idle.
#. Write ``GAP_COUNT`` with the number of gap entries (0 to 64).
#. Write ``CONTROL`` = 1. The block clears its grid planes (``STATUS.CLEARING``, 258
   cycles) and then runs, which ``STATUS.RUNNING`` shows.
#. Start the input stream.

To change a table, write ``CONTROL`` = 0, wait until ``STATUS.IDLE`` reads 1, load
the table and enable again. Disabling takes effect at the end of the cell in
progress, and its grid still leaves. After a core reset the tables are still
loaded, so ``GAP_COUNT`` and ``CONTROL`` are all that must be written again.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - ``func``
     - 0
     - 0
     - Normal operation.
   * - ``shift``
     - 1
     - 1
     - Scan shift on 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, both
       clocks at 100 MHz. The synchronized resets follow their pins.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The 4,379 scan flops are
stitched into the chains below, as ``flow/scan_stitch.tcl`` reports them in
``build/flow/scan/chains.txt`` in the build behind run eco-10. The scan shift simulation
of eco-10's database measured the same length on every chain.

.. list-table::
   :header-rows: 1
   :widths: 16 16 48 20

   * - Chains
     - Flops
     - Clocks in shift order
     - Lockup latches
   * - 0
     - 274
     - 87 ``cfg_clk``, then 187 ``core_clk``
     - 1
   * - 1 to 10
     - 274 each
     - ``core_clk``
     - 0
   * - 11 to 15
     - 273 each
     - ``core_clk``
     - 0

In ``shift`` both clocks run at 100 MHz, and the shift constraints time them in
phase. Chain 0 passes from its last ``cfg_clk`` flop to its first ``core_clk`` flop
through a lockup latch (``DLLx1``), clocked like that flop and transparent while
``cfg_clk`` is low. It holds the bit through the high half of the cycle, so a
``core_clk`` that arrives later than ``cfg_clk`` does not lose it. On run eco-10 the
scan shift simulation passed all 34 of its items, which include every one of the 16
chains both with the clocks in phase and with ``core_clk`` 2.5 ns late. Every scan flop
passes its data on its inverted output, and the chains hold only buffers and the
latch besides, so a chain of odd length (273 flops) returns its input inverted.

The scan ports have 3.0 ns outside the block in ``shift``, 30% of the 10 ns period.

Views
-----

``make views`` writes the hand-off views into ``build/views/``, and ``make
check-views`` holds them against each other and against their database.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Corner or mode
     - Use
   * - ``fansipan_vaa.gds``
     - none
     - Layout for the chip's assembly and checks.
   * - ``fansipan_vaa.lef``
     - none
     - Abstract with the outline, pins and obstructions for chip floorplanning and
       routing. Every layer from M1 to M9 is blocked over the extent of the
       block's shapes.
   * - ``fansipan_vaa.v``
     - none
     - The final netlist for chip simulation and equivalence, without taps, end
       caps, fill and decaps.
   * - ``fansipan_vaa_SS.lib``
     - ``func``, SS (0.63 V, 100 C)
     - Timing model for chip setup analysis.
   * - ``fansipan_vaa_FF.lib``
     - ``func``, FF (0.77 V, 0 C)
     - Timing model for chip hold analysis.
   * - ``fansipan_vaa_SS.spef``, ``fansipan_vaa_FF.spef``
     - SS, FF
     - Sign-off's extraction of the block. The kit has one set of extraction
       rules, so both files are the same extraction.
   * - ``fansipan_vaa.sdc``, ``fansipan_vaa_shift.sdc``
     - ``func``, ``shift``
     - The block's constraints in each mode, as resolved on the database.

No view covers the typical corner, at which sign-off judges power and IR drop.

The Liberty models describe ``func`` mode alone. ``scan_en`` and ``test_mode`` have
no arcs there, because ``func`` holds them at 0, and ``shift`` has no model. The
reset pins carry setup arcs from their one-period bound and no hold arc. The models
hold no power data. Every SRAM macro has only a typical Liberty view, so the models
carry a 10% derate on the SRAM arcs, and their SRAM figures are estimates.

Committed copies
~~~~~~~~~~~~~~~~

``views/`` holds the LEF abstract and the two Liberty models, which integration reads
first. ``make views-commit VIEWS_RUN=eco-10`` (with the run's name) builds the views,
runs ``make check-views`` and copies those three files into ``views/``. The first
two lines of each copy name the run, the source database and the command that built
it, and nothing that changes between identical builds. The copies now in ``views/``
are of run eco-10, and ``make check-views`` passed all 15 of its items on them.
Sign-off's rebuilt check compares them with a fresh build in ``build/views/``, the LEF
word for word and the Liberty figures within 1% or 0.5 ps. In sign-off run signoff-10
it found all three files equal to the build's views.

Building the views
~~~~~~~~~~~~~~~~~~

``flow/views.mk`` builds the views from the ECO database in ``build/flow/eco/``.
``VIEWS_STAGE`` names another stage, and ``VIEWS_FLOW`` the stage folders of another
run, such as a copy kept under ``build/``. ``VIEWS_RUN`` names the run in the
headers of the LEF and the models. Without it the build takes the name from the
committed ``views/fansipan_vaa.lef``, so that a rebuild for sign-off matches the
copies, and stops if there is none. The
timing views are computed on sign-off's SPEF of their corner, and
``VIEWS_PARASITICS`` must name the extraction of the same database. Unless it names
other files, the build runs sign-off's extraction on that database into
``build/signoff/views_parasitics/``. The GDS and the SPEF files are copied as they
are.

Each other view is written by ``flow/views.tcl`` in an OpenROAD session of its own.
The abstract comes from ``write_abstract_lef -bloat_occupied_layers`` and the
netlist from ``write_verilog`` with the physical-only cells removed. Three
properties of ``write_timing_model`` decide how the models are made.

With both corners loaded in one session, the fast model gets the slow corner's
clock-to-output, and the chip would then miss hold violations at the block's
outputs. Each model is therefore written in a session that loads only the
libraries of its corner, together with the SRAMs' typical views.

The driving cell of an input port is counted into every arc that starts there. On
the clock ports that adds about 9 ps (``core_clk``) and 24 ps (``cfg_clk``) at SS on
run eco-10 to every clock path of the model, which the chip counts a second time with
its own clock driver. The models are therefore timed with
``build/views/work/model.sdc``, which the build makes from the project's SDC by
deleting its ``set_driving_cell`` line. The build stops if
the SDC has no such line or keeps one in another form.

The order of a pin's timing groups can change between two runs on one database
(the two setup arcs of ``cfg_rst_n`` once swapped places), and the rebuilt check
would read that as a difference. The build therefore sorts each pin's timing groups
after writing, by their attributes and then by their values, and stops if the count
of groups changes.

``write_timing_model`` also lists the supply ports as signal inputs, so the build
turns ``VDD`` and ``VSS`` into ``pg_pin`` groups at the corner's voltage. The SDC
views are written by ``write_sdc`` from a timed session at SS, because the port
budgets refer to the register nearest the mean clock arrival, which only timing can
find.

``make check-views`` requires the same pins with the same directions in the LEF,
both models, the netlist and the database, and the LEF size equal to the die. Each
model must carry the voltage and temperature of the kit's library of its corner,
and every clock-to-output entry of the FF model must lie below 90% of the SS
model's.

Release 1.4
-----------

Release 1.4 is the layout of release 1.3's RTL (commit 658c753) with a mended clock
tree stage (flow of commit de11c4a). The back end was run again on release 1.3's
placement and scan chains, from the clock tree stage to the post-route ECO of run
eco-10. The clock tree stage now sizes the driver of the buffer copies that it adds
for late port registers (here the clock gate of output packer entry 1, from
``ICGx4_ASAP7_75t_SL`` to ``ICGx5p33DC_ASAP7_75t_SL``), and it stops with an error when
a port register lies outside its limits. The stream port registers are now within the
specification's 30 ps at SS (see Insertion delay). Release 1.3 added
``STATUS.SATURATED`` and mended the register port's read data under a cfg reset
(interface document, sections Saturation flag and Resets).

Pins, pin order, outline, port budgets and RTL are those of release 1.3. The clock tree
stage and the stages after it moved cells and routed every net again, so every view
changes, and a chip that took release 1.3's views must take the new LEF abstract,
Liberty models, netlist, GDS and SPEF. The LEF abstract differs from release 1.3's only
in its two header lines and in the top edge of its obstructions, which moved from
y = 104.081 to 104.009 um. The new Liberty models were not compared with release 1.3's
entry by entry. The port slacks of release 1.4 are those under Port timing.

The post-route ECO of eco-10 added 7 slew buffers on 6 nets and 6 hold buffers, 13 cells
in all, and its one routing pass ended with 0 violations. Scan flops and chains are
those of release 1.3. Release 1.3 signed off with 11.7 ps of setup at SS and 14.7 ps
of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (eco-9, signoff-9)
     - Release 1.4 (eco-10, signoff-10)
   * - stream port registers at SS (limit 30 ps)
     - -17.9 to +30.0 ps
     - -19.1 to +17.7 ps
   * - clock slew at TT (limit 60 ps)
     - 42.6 ps
     - 42.3 ps
   * - signal slew, worst (limit 0.32 ns)
     - 0.286 ns (FF, ``window/_21477_/A``)
     - 0.275 ns (FF, ``window/_19121_/A1``)
   * - cell area
     - 7,803.1 um2
     - 7,795.4 um2
   * - wire length
     - 379,413 um
     - 379,191 um
   * - logic cells (sign-off's count)
     - 48,943
     - 48,943

Limitations
-----------

* The gap table holds at most 64 gaps. When 192 channels land on 256 positions and
  some positions are shared, more than 64 positions are empty, and every empty
  position that the table does not list leaves as zero.
* The 192 channels fill at most 192 of the 256 positions, so at least 64 positions
  of every grid are empty or predicted.
* The tables and ``GAP_COUNT`` can be written and read only while the block is idle.
  An access at any other time is acknowledged but has no effect, reads 0 and sets
  ``STATUS.BUSY_ACCESS``.
