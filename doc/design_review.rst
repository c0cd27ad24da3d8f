=============
Design review
=============

Before design work the plan that became the specification was reviewed by engineers
who had no part in it. They worked concrete cases through it and reported only
faults that they could show. Findings R1 to R10 come from that review. S1 to S4 come
from a second review of the enable, reset and handshake rules of the fixed plan. The
testbench runs below are runs of ``tb/fansipan_vaa_tb.sv`` (``make bench``), and
the checks in ``checks/`` run with ``make checks``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With gaps at 40 and 43 and a distance-3 tap from 43 onto 40, the tap was read
       before 40's prediction was written, but after it when the reader stalled
       once between 41 and 42. Back-pressure changed the grid.
     - high
     - A tap of distance 1 to 3 that names a gap reads zero, decided from the gap
       flags of the last three positions.
     - ``+test=backpressure +seed=1`` and ``+seed=2``
   * - R2
     - Bins 64 to 127 were taken as unsigned, so bin 127 in slot 6 turned by
       178.6 degrees instead of -1.4 degrees and every slot-6 channel came out
       inverted.
     - high
     - ``s_axis_tuser`` is taken as signed (-64 to 63) in the phase product.
     - ``+test=doppler``, and
       ``test_bin_127_has_the_phase_of_bin_minus_1`` in
       ``tests/model/test_model.py``
   * - R3
     - A core reset while the host still held ``cfg_req`` after a finished write
       made the core serve the write again. Ignoring a high request after reset
       would instead drop one that had waited.
     - medium
     - The core side of the handshake is reset by ``cfg_rst_n`` synchronized into
       ``core_clk``, never by ``core_rst_n``.
     - ``+test=core_reset``, and ``tests/unit/register_port_tb.sv``
       (``make unit``)
   * - R4
     - ``s_axis_tready`` stayed high in the cycle in which the flops cleared, so a
       beat was accepted and lost. ``cfg_ack`` had the same fault.
     - medium
     - The ready, valid and acknowledge outputs are gated by their domain's
       synchronized reset, with the latency from the pin specified.
     - ``+test=core_reset`` and ``+test=cfg_reset``
   * - R5
     - With read data passed through per-bit synchronizers, ``cfg_ack`` could rise
       while ``cfg_rdata`` still showed old bits.
     - medium
     - Only request and acknowledge are synchronized. Read data is held from one
       cycle before the acknowledge until the request falls.
     - ``+test=registers``, and the sign-off crossings check, which passes on
       the global-route netlist (runs/signoff_groute.rst).
   * - R6
     - 192 channels on 256 positions leave 64 positions empty, and more once
       channels share positions, but the gap table lists only 64.
     - medium
     - None, since the requirements fix 64 gaps. An empty position that the table
       does not list leaves as zero, as the documents state.
     - ``+test=gaps64``
   * - R7
     - The gap table's 521 signal pins filled every M4 track on 25 um of its edge,
       opening into the window region, whose sizing left out their escape,
       registers and about 1,300 hold buffers.
     - medium
     - The gap table faces east into a strip of its own, 12 to 15 um wide, outside
       the window region. Only its 128 used bits are connected.
     - ``checks/floorplan.tcl`` (gap table strip, macro orientation, keep-outs)
       on the floorplan, and the window region's congestion map at global route
       (runs/groute_first.rst, doc/images/window_congestion.png).
   * - R8
     - The IR run adds each macro's figure on top of its Liberty power, and 3 mW on
       all seven 256x32 instances over-counted the planes.
     - medium
     - 2 mW on the shared 256x32 master and 3 mW on the two other tables, so every
       macro counts at or above its figure. The locked limits later set 3 mW on the
       shared master too, which counts each plane 1 mW high (specification, IR
       budget).
     - The sign-off power and ir checks, which pass on the routed layout
       (runs/signoff_final.rst). Both are estimates, since the macros' power is
       their Liberty figure plus the stated one.
   * - R9
     - The window region was sized before the flow adds its cells. Repair, clock
       tree and hold buffers took a 60% region to 65 to 75%, and an exclusive fence
       pushed them outside.
     - medium
     - A soft region that admits the flow's buffers, at about 50% density for the
       synthesized cells. Its group is released before legalization, because the
       detailed placer treats a region with a group as a fence.
     - ``checks/utilization.tcl`` (window region density) on the floorplan, and
       runs/place.rst, and the congestion map at global route
       (runs/groute_first.rst), which shows no overflow.
   * - R10
     - In R0 or MY the SRAM clock and address pins sat 35 to 47 um from the logic
       band, which made each SRAM clock late and worsened the 50 ps hold on about
       630 macro inputs.
     - medium
     - Every macro is placed MX or R180, so those pins face the band.
     - ``checks/floorplan.tcl`` (macro orientation) on the floorplan, and the
       SRAM clock latencies after the clock tree (runs/cts_first.rst)
   * - S1
     - Re-enabling before the block had drained started the clear on banks that
       still held cells, and a disable in mid-cell had no defined end.
     - high
     - A disable takes effect at the end of the cell in progress. A new enable
       waits for IDLE and then clears.
     - ``+test=enable``
   * - S2
     - After a core-only reset in mid-cell, the rest of the cut cell was taken as a
       new cell and came out as a grid with its channels in the wrong places.
     - high
     - The first cell after a core reset that ends before its 96th beat is
       discarded and sets ``STATUS.FRAGMENT``.
     - ``+test=core_reset``, and
       ``test_fragment_after_core_reset_is_discarded`` in
       ``tests/model/test_model.py``
   * - S3
     - One rule returned both sides of the handshake to idle after either reset,
       while another kept the core's acknowledge through a core reset.
     - medium
     - Only ``cfg_rst_n`` returns both sides to idle. ``core_rst_n`` leaves the
       request, the acknowledge and the held read data unchanged.
     - ``+test=core_reset``
   * - S4
     - A short ``cfg_rst_n`` pulse released the core's handshake reset while its
       synchronizer still showed the old request, so the core repeated a finished
       access.
     - medium
     - ``cfg_rst_n`` must stay low for at least 8 ``cfg_clk`` cycles.
     - ``+test=cfg_reset`` at that minimum

The reviewers also recomputed the macro area and the outline, the input and output
cycle counts per cell, the four-cycle loop, the rounding points, the window size,
the cells per window column and the pin counts on both edges, and found them right.

STATUS.SATURATED
----------------

``STATUS.SATURATED`` was first planned as a functional ECO on the layout of release
1.2. That plan was reviewed in the same way by an engineer who had no part in it,
against the requirements, the released design and the sign-off command's notes on
its frozen, equiv and rtl checks, and findings E1 to E5 were taken into it. The ECO
was built and run at commit cbe2e7c (``eco/``, runs/saturated_eco.rst). The block
was then laid out again from RTL that holds the bit, so E2 to E5, which concern the
ECO on the released layout, are covered only at that commit. The last column lists
the test or run that covers each finding. This table does not record their results,
which belong in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first cell after a core reset clips in its rotation on beat 0 and ends
       with ``s_axis_tlast`` on beat 40, so it is discarded and no grid leaves.
       A bit set a fixed number of cycles after the clip would already read 1,
       while the same clip in a first cell of 96 beats must set it. No fixed
       delay from the clip serves both cells.
     - high
     - The ingress gathers the clip flags of a cell and reports them with the
       cell's last write, and a discarded cell drops them. A clip in the ingress
       thus sets the bit at the cell's hand-off.
     - The ``saturated_*`` cases in ``tests/cases``, written by the model and run
       by ``+test=saturated``: a clip only in a discarded first cell, the same
       clip in a full first cell, and clips only in plane-3 channels. The
       ingress unit bench.
   * - E2
     - The ECO's repair upsizes a cell of the start database, legalization then
       moves it, and the placement item of the frozen check fails on a moved
       cell that its ``except`` list does not name.
     - high
     - Every cell of the start database stays locked, resized ones included. A
       cell is resized only where the new cell fits in place, and a buffer is
       added otherwise.
     - The frozen check's placement item and its cells_moved figure on the ECO
       database, at commit cbe2e7c.
   * - E3
     - The scan shift simulation reads the chain report of the stitching stage,
       which does not list the ECO's new scan flops. A new flop on chain 0 or 1,
       which already hold 274 flops, also breaks the balance within one flop.
     - medium
     - The ECO writes a chain report of its own, and the simulation reads it.
       New flops go only onto chains of 273 flops.
     - The scan shift simulation on the ECO database with the ECO's chain
       report, at commit cbe2e7c.
   * - E4
     - With the ECO writing into the stage folders of the base, the base's hash
       listing differs from that of release 1.2, and the ECO's result overwrites
       the start database of the frozen check.
     - medium
     - The ECO writes into stage folders of its own.
     - The base's stage hashes against runs/release_1_2_hashes.txt, at commit
       cbe2e7c.
   * - E5
     - With the change made in ``rtl/`` and in the released configuration, the
       equiv and rtl checks fail on the released database, and its rebuild rests
       on a reverse patch.
     - high
     - For the ECO, ``rtl/`` stayed as released and ``eco/`` held the change as
       patches with a configuration of its own. The new layout no longer has
       this case: the change is in ``rtl/``, every stage is built from it, and
       release 1.2 rebuilds from its own commit.
     - At commit cbe2e7c, both configurations. Now the equiv and rtl checks of
       ``signoff/fansipan_vaa.toml`` on the new synthesis.

The review also raised smaller points, which the plan takes in: the order of the
release steps (``--record`` and its commit before ``--release``), the IR margin of
0.02 points, for which power and ir run early and grid changes stay on M8 and M9,
the load that a copied predictor cone adds on the product registers of the
four-cycle loop, and the fact that the mutant draw cannot be steered to the new
logic.
