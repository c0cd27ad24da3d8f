=========================
Fansipan-VAA integration
=========================

The SoC has one instance of ``fansipan_vaa``, a hard block with nine SRAM macros
inside. The current floorplan has a core of 219.834 by 100.170 um and a die of
224.154 by 104.490 um. The block sits between the radar interconnect stop, which it
abuts along its south edge, and the host of its register port, which reaches it on
its west edge. Its outline is fixed at RTL freeze, which has not been declared yet,
and until then it can still grow with the cell area. The specification gives the
design and the interface document every port and register rule, and this note
collects what the chip team needs to place, connect and bring up the block.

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

Port timing is budgeted from the mean clock arrival at the block's port registers.
The stream inputs may arrive 380 ps after the ``core_clk`` edge, and the stream
outputs, both ready signals included, must be valid 420 ps before the next one. The
register port has 2.0 ns outside the block in each direction. The block is timed
with its inputs driven by ``BUFx4_ASAP7_75t_R`` and its outputs loaded with 4 fF.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active-low inputs, each
synchronized inside the block. They can be asserted together at power-up and
released in either order. ``core_clk`` must run while ``core_rst_n`` is low, and both
clocks while ``cfg_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (4 ns)
     - Turns the block off and loses every cell and grid in flight. Registers
       return to their reset values, and the tables keep their contents.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (32 ns)
     - Returns the register handshake to idle and drops an access in flight. The
       streams keep running.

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

Modes
-----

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

The 4,370 scan flops form chains of 273 or 274 flops. Chain 0 starts with the 87
``cfg_clk`` flops and passes to ``core_clk`` flops through a lockup latch, and every
other chain is on ``core_clk`` alone. Every scan flop passes its data on its inverted
output, so a chain of odd length (273 flops) returns its input inverted.

Pins
----

The south edge carries both streams, 141 pins, in the order of the interconnect
stop's frozen ports. The input stream comes first, from the west, with bit 0 of each
bus westmost, followed by the output stream. The specification lists the full order
in its section on pin placement, and the flow places the pins from the same file.
The west edge carries the register port, both clocks, both resets and the scan
ports, 121 pins. The north and east edges carry no pins.

Signals inside the block use M1 to M7, while M8 and M9 carry its power grid only.
The supply pins ``VDD`` and ``VSS`` are on M9 across the block.

Power
-----

The static IR drop inside the block is at most 3% of the supply on each rail,
measured from the block's M9 supply pins. The chip's own grid drop up to those pins
adds to it, so the chip must hold its share of the total below the chip's limit less
these 3%. The block's IR run counts each grid plane 2 mW and each table 3 mW above
the macros' own Liberty power, about 45 mW for the macros in all. The total power
of the block comes from the workload run and is reported with the hand-off.

Deliverables
------------

``make views`` writes the hand-off views into ``build/views/`` from the database
of the post-route ECO, and ``make check-views`` holds them against each other and
against that database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Use
   * - ``fansipan_vaa.gds``
     - Layout for the chip's assembly and checks.
   * - ``fansipan_vaa.lef``
     - Abstract with outline, pins and obstructions for chip floorplanning and
       routing. Every layer from M1 to M9 is blocked over the extent of the block's
       shapes.
   * - ``fansipan_vaa_SS.lib``, ``fansipan_vaa_FF.lib``
     - Timing models in ``func`` mode for chip setup (SS) and hold (FF) analysis.
   * - ``fansipan_vaa.v``
     - The final netlist for chip simulation and equivalence, without taps and
       fill.
   * - ``fansipan_vaa_SS.spef``, ``fansipan_vaa_FF.spef``
     - Sign-off extraction of the block at each corner.
   * - ``fansipan_vaa.sdc``, ``fansipan_vaa_shift.sdc``
     - The block's constraints in ``func`` and ``shift`` mode.

Every SRAM macro has only a typical Liberty view, so the block's SS and FF models
carry a 10% derate on the SRAM arcs, and their SRAM figures are estimates. In the
models ``scan_en`` and ``test_mode`` have no arcs, because ``func`` holds them at 0.

Building the views
~~~~~~~~~~~~~~~~~~

Each view is written by ``flow/views.tcl`` in an OpenROAD session of its own. The
timing views are computed on sign-off's SPEF of their corner, and
``VIEWS_PARASITICS`` must name the extraction of the same database
(``VIEWS_STAGE``). Unless it names other files, the build runs sign-off's
extraction on that database into ``build/signoff/views_parasitics/``. Two properties of ``write_timing_model`` decide how the models
are made.

With both corners loaded in one session, the fast model gets the slow corner's
clock-to-output, and the chip would then miss hold violations at the block's
outputs. Each model is therefore written in a session that loads only the
libraries of its corner, together with the SRAMs' typical views.

The driving cell of an input port is counted into every arc that starts there. On
the clock ports that adds 10 to 30 ps at SS to every clock path of the model,
which the chip counts a second time with its own clock driver. The models are
therefore timed with ``build/views/work/model.sdc``, which the build makes from
the project's SDC by deleting its ``set_driving_cell`` line. The build stops if
the SDC has no such line or keeps one in another form.

``write_timing_model`` also lists the supply ports as signal inputs, so the build
turns ``VDD`` and ``VSS`` into ``pg_pin`` groups at the corner's voltage. The SDC
views are written by ``write_sdc`` from a timed session, because the port budgets
refer to the register nearest the mean clock arrival, which only timing can find.
They need no script of the project.

``make check-views`` requires the same pins with the same directions in the LEF,
both models, the netlist and the database, and the LEF size equal to the die. Each
model must carry the voltage and temperature of the kit's library of its corner,
and every clock-to-output entry of the FF model must lie below 90% of the SS
model's.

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
