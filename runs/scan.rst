Scan chains, shift simulation and reset X check
===============================================

flow/scan_stitch.tcl (``make scan-stitch``) stitches the 4,370 SDFHx1 flops of the placed
database into the 16 chains. It finds the clock of every flop by tracing its clock pin back
through clock gates to a port, which gives 87 flops on ``cfg_clk`` and 4,283 on ``core_clk``.
The flops are taken domain by domain, the smaller first, and west to east within a domain.
Each chain is the next strip of that order, so the ``cfg_clk`` flops open chain 0 next to
the register port and the chain changes clock once. Within a strip the chain snakes through
rows about as tall as the flop spacing.

A lockup latch (DLLx1, transparent while its clock is low) sits where chain 0 passes from
``cfg_clk`` to ``core_clk``. It is clocked from the same net as the last ``cfg_clk`` flop
(``register_port/held_clock``) and placed next to it. The five synchronizer first stages are
found by name (``*synchronizer/first_stage*``). Each one is followed by a scan flop, never by
the latch or a port, and four are followed by their own second stage. The request
synchronizer's two flops fall into chains 1 and 2 at the strip boundary.

Each ``scan_in`` pin gets a BUFx2 at the pin. The RTL ties ``scan_out`` low, and after
placement each port is driven by a buffer from its own TIELO. The chain's last flop now drives
that buffer, and the 16 tie cells are removed. Legalization moved the 33 new cells by at most
0.6 um, and the run takes 6 s.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - clocks
     - lockup latches
     - estimated wire (um)
   * - 0
     - 274
     - 87 ``cfg_clk``, then 187 ``core_clk``
     - 1
     - 1,087
   * - 1
     - 274
     - ``core_clk``
     - 0
     - 600
   * - 2 to 15
     - 273 each
     - ``core_clk``
     - 0
     - 728 to 1,153

The stitched database also passes the chain items of checks/floorplan.tcl::

   PASS  scan enables from scan_en          4370 of 4370 SE pins reach scan_en through buffers
   PASS  scan chains                        16 of 16 chains, lengths 273 to 274, 4370 of 4370 scan flops on a chain

Shift simulation
----------------

checks/scan_shift.tcl (``make scan-shift``) writes the netlist of the stitched database and
simulates it in Icarus with the kit's cell models and the macro models of rtl/models/. The kit
models only its RVT cells, so the simulated copy of the netlist names the RVT twin of every
LVT and SLVT cell. The check first confirms that each of the 70 masters in use has a model.
With ``test_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz, a random stream of 786
bits goes into every ``scan_in``. The check finds the delay at which each ``scan_out``
repeats its input, inverted when the chain is odd, because every SDFHx1 passes on QN. It must
equal the length in build/flow/scan/chains.txt, with no wrong or unknown bit in the 512
cycles after it. The second run delays ``core_clk`` by 2.5 ns, so chain 0 would lose a bit
at the crossing without its latch. Both runs pass on every chain, in 3 min 50 s::

   PASS  chain report                       16 chains of 273 to 274 flops, 4370 listed for 4370 SDFH flops in the database
   PASS  cell models                        70 masters in use, 0 without a model (5 kit files, 3 macro models)
   PASS  chain 0, core_clk +0 ps            expected 274, measured 274, 0 of 512 shifted bits wrong
   PASS  chain 2, core_clk +0 ps            expected 273, measured 273, 0 of 513 shifted bits wrong
   PASS  chain 0, core_clk +2500 ps         expected 274, measured 274, 0 of 512 shifted bits wrong
   scan_shift: 34 passed, 0 failed, 0 skipped

For the failing case, a copy of the stitched database in build/ had the lockup latch of
chain 0 bypassed, the scan inputs of flop 101 of chain 5 and flop 201 of chain 9 swapped,
and the scan input of flop 150 of chain 12 disconnected::

   FAIL  chain 5, core_clk +0 ps            expected 273, measured none, 296 of 513 shifted bits wrong, first at cycle 273
   FAIL  chain 9, core_clk +0 ps            expected 273, measured none, 246 of 513 shifted bits wrong, first at cycle 274
   FAIL  chain 12, core_clk +0 ps           expected 273, measured none, 513 of 513 shifted bits wrong, first at cycle 273
   FAIL  chain 0, core_clk +2500 ps         expected 274, measured none, 249 of 512 shifted bits wrong, first at cycle 274
   scan_shift: 27 passed, 7 failed, 0 skipped

Chain 0 without its latch still passes with the clocks in phase and fails only in the
delayed run, as intended. A missing database gives ``FAIL input``.

Reset X check
-------------

checks/reset_x.tcl (``make reset-x``) simulates the RTL in Icarus in four states, with the
macro models and the kit's model of the ICG. Every flop starts unknown and both clocks run at
speed. Each reset is applied alone, in both orders, and the four control outputs are sampled
at every falling edge of their clock: while the reset pin is low (from the third edge), for 64
``core_clk`` or 32 ``cfg_clk`` cycles after it, and for 256 ``core_clk`` cycles once both
domains have been reset. An output whose domain has not been reset yet is printed and not
judged. Every judged sample is known::

   PASS  core_first after_core_rst_n s_axis_tready last 0, 0 of 64 samples unknown
   INFO  core_first after_core_rst_n cfg_ack x, not judged: its domain has not been reset yet
   PASS  core_first cfg_rst_n_low cfg_ack   last 0, 0 of 6 samples unknown
   PASS  cfg_first both_running m_axis_tlast last 0, 0 of 256 samples unknown
   reset_x: 32 passed, 0 failed, 0 skipped

Icarus 13 reads the whole RTL. It only warns that the ``always_comb`` at
vaa_register_port.sv line 338 becomes sensitive to all bits of ``channel_rdata`` and
``access_address``, which does not change its results. For the failing case, an RTL copy in
build/ had the reset of ``entry_valid`` removed from vaa_output_packer.sv::

   FAIL  core_first core_rst_n_low m_axis_tlast last x, 4 of 4 samples unknown
   FAIL  core_first after_core_rst_n m_axis_tvalid last x, 62 of 64 samples unknown
   FAIL  cfg_first both_running m_axis_tvalid last x, 256 of 256 samples unknown
   reset_x: 18 passed, 14 failed, 0 skipped

Reset X on the final netlist
----------------------------

Since commit ba74a05 the check also runs on a flow netlist (``make reset-x-netlist``), with
the kit's cell models in place of the LVT and SLVT names and taps and fill dropped. On the
netlist of run eco-3 the old sequence failed: after ``core_rst_n`` alone, with ``cfg_rst_n``
never asserted, ``s_axis_tready`` was unknown in 48 of 64 samples. The core side of the
register handshake is reset only by the register-port reset (design review R3), so until
``cfg_rst_n`` has been asserted once a register write can still reach ``CONTROL``. The RTL
run had passed because Icarus takes the else branch of an ``if`` on an unknown condition.
The bench now powers up with both resets asserted together, as the integration notes
require, and then applies each reset alone in both orders::

   reset_x: 64 passed, 0 failed, 0 skipped        (RTL)
   reset_x: 65 passed, 0 failed, 0 skipped        (netlist of run eco-3)

A core reset alone on a block whose register port was never reset is no longer simulated.
It is listed as a limitation of power-up in the integration notes.

Not checked
-----------

Both simulations have zero delays, so shift timing and hold on the QN to SI paths are left to
the clock tree stage, which repairs hold with ``scan_en`` free. The sign-off
configuration still needs the lockup latch under ``[[allow]]`` and the scan ports under
``[[inserted]]``, and the crossings check has not been run on the stitched netlist. Capture
and fault coverage are not covered.
