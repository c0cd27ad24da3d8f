Coverage and mutants on the RTL
===============================

``signoff run signoff/fansipan_vaa.toml --only coverage,mutants`` ran twice on the RTL with
``WINDOW_COLUMNS`` at 12. Both runs passed both bars, and the first run's survivors decided a
change to the testbench.

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants, all
     - mutants, control
     - survivors
   * - first (testbench of commit 1182ee3)
     - 100.0%
     - 99.4%
     - 28 of 30
     - 19 of 20
     - 9, 18, 93
   * - second (testbench of commit bef2648)
     - 100.0%
     - 99.4%
     - 28 of 30
     - 19 of 20
     - 18, 93

The tool's own lines for the three survivors of the first run were::

   survivor 9 (all): rtl/vaa_reset_sync.sv:18: core_reset_sync.reset_n_pin stuck at 1 in '~reset_n_pin'
   survivor 18 (all): rtl/vaa_grid_writer.sv:116: grid_writer.clear_address[7] inverted in
       'clear_active ? clear_address : write_position', in the logic of grid_writer.planes[3].plane_sram.address
   survivor 93 (control): rtl/vaa_ingress.sv:167: ingress.lane1_discard inverted in 'if (keep_beat) begin'

Survivor 9 sits in the reset bypass of test mode, which no run exercised because every run
held ``test_mode`` at 0. The registers run now raises ``test_mode``, pulls each reset pin low
across a single clock edge, and checks that ``GAP_COUNT`` and ``cfg_rdata`` are cleared. Only
the bypass can do that, because the synchronizers never see the pin low for two edges while
test mode selects the pin. The mutant, built by hand into a copy of the RTL, now fails that run
with ``BENCH FAIL: 3 errors``.

Survivors 18 and 93
-------------------

No test can catch survivors 18 and 93, because neither changes what the block does at its
ports. We showed this with formal checks rather than by argument alone.
``make mutant-equivalence`` runs them (checks/mutant_equivalence.sh, with Yosys 0.69 and its
read_slang front end, SymbiYosys 0.68, Yices and ABC). Each mutant is built as a one-line edit
of a renamed copy of its module. Mutant 93 puts ``~lane1_discard`` on the hold path of
``lane1_discard`` at vaa_ingress.sv:167. Mutant 18 inverts bit 7 of ``clear_address`` in the
address multiplexer of plane 3 only, at vaa_grid_writer.sv:116. We elaborated the RTL once
the way the sign-off command does (read_slang, proc, flatten) and found that these are the
cells that its two lines name: port A of the hold multiplexer of ``lane1_discard``, and bit 7
of port B of plane 3's ``clear_active ? clear_address : write_position``.

Every item below is a PASS of the tool itself. A time-out, an undecided proof or an
unreached cover fails the check. The run on the RTL of commit 24fb5e1 took 3 min 58 s, one
solver at a time::

   PASS  mutant 93 ingress equivalence        abc pdr, prove, 0 s
   PASS  mutant 93 ingress covers             smtbmc yices, cover, 1 s
   PASS  mutant 18 writer equivalence         smtbmc yices, prove, 0 s
   PASS  mutant 18 writer covers              smtbmc yices, cover, 158 s
   PASS  mutant 18 plane 3 read data fanout   one register
   PASS  mutant 18 block quiet rule           abc pdr, prove, 2 s
   PASS  mutant 18 block covers, guided       smtbmc yices, cover, 74 s
   mutant_equivalence: 7 passed, 0 failed

Mutant 93
~~~~~~~~~

The mutant toggles ``lane1_discard`` in every cycle without an accepted beat. The register is
read only when a channel steps from an even index, which happens in the cycle after the beat
that loaded it and at every second cycle of a zero fill, where the toggle stays in step with
the index.

The check puts two copies of ``vaa_ingress`` side by side on the same inputs. The channel and
cosine/sine macros are cut out, and each table's read data is one free input that both copies
share. That is sound because an assertion holds the pins of both macros equal in every cycle.
Every register of the mutant copy except ``lane1_discard`` reads the gold copy's register of
the same name (87 registers), and an assertion checks in every cycle that both copies compute
the same next value for it. By induction over the cycles the copies then never part, so a
proof of the reduced model is a proof of the pair. A flop behind a clock gate is modelled as a
register with the enable ``ENA | SE``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - mutant 93 at the ingress ports
   * - assumed
     - The first cycle is a reset cycle, and both copies start with the same
       ``lane1_discard``. Reset, ``scan_en``, the stream, the table buses and
       ``bank_claim_ready`` are free in every cycle.
   * - asserted
     - Every output port of the two copies is equal in every cycle, and so are the pins of
       both table macros.
   * - engine
     - ``abc pdr``, an unbounded proof. It ended in frame 3 after 0.02 s. Once Yosys merges
       the identical logic of the two copies, the next values of ``issue_last`` and
       ``issue_discard`` are what remains to prove.
   * - covers
     - ``smtbmc yices`` to depth 24. A zero fill with the two ``lane1_discard`` values apart
       was reached at step 7, and a discarded fragment at the write port at step 13.
   * - result
     - Mutant 93 is equivalent to the RTL at the ports of ``vaa_ingress`` from the first
       reset on, for any inputs, so also at the block's ports.

Mutant 18
~~~~~~~~~

The mutant clears plane 3 in another order, address 128 first. The writer alone is not
equivalent to its mutant, for two reasons. The macro model returns the old word on a write
as well, so after a clear cycle ``plane_rdata[3]`` holds the word of another address. And a
clear cut by a core reset leaves other words uncleared in plane 3. So we proved the mutant
unobservable at the block's ports instead, in three parts.

The first part compares two copies of ``vaa_grid_writer`` with registers shared as above. It
follows one word of plane 3 in each copy, at an address that the solver picks and then holds,
so the result covers every address. The writer's inputs are assumed to keep a quiet rule
(writer_quiet_rule.sv): from a core reset until the next plane clear has ended, and while
``clear_request`` is high, ``bank_claim``, ``write_valid``, ``read_valid`` and
``bank_release`` stay low, and ``clear_request`` is high only while ``writer_idle`` is.

The second part proves that rule on the RTL of the whole block, with nothing assumed after
the first cycle. The same run proves that, while ``scan_en`` is low, the reader's plane gate
opens for bank 1 only in the cycle after a read of plane 3. The third part is structural. In
the netlist of ``fansipan_vaa`` the read data of plane 3 reaches, through logic alone, only
``grid_reader.plane_sample`` and no port.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - part
     - writer (writer_equivalence.sv)
     - block (writer_quiet_check.sv)
   * - assumed
     - The first cycle is a reset cycle, and the followed word starts equal in both copies.
       From the second cycle the quiet rule holds. All other inputs are free.
     - The core reset has reached the logic in the first cycle. Every input is free after
       that, the ``cfg_clk`` flops take free values in every cycle, and the macros return
       free read data.
   * - asserted
     - Every port but ``plane_rdata`` is equal, and so are all pins of planes 0 to 2, 4 and 5.
       Plane 3 gets the same enable, write and write data, and the same address outside the
       clear and at every read. At every read the followed word is equal. The clear starts
       at address 0 with both banks free. Once it has ended both words are zero, and they
       stay equal until the next clear.
     - The quiet rule at the writer's ports. With ``scan_en`` low, the reader's plane gate
       enabled and bank 1 selected, plane 3 was read in the cycle before.
   * - engine
     - ``smtbmc yices``, k-induction of depth 2, in under a second. The base case (steps 0
       and 1) and the induction step both passed, which together cover every cycle.
     - ``abc pdr``, an unbounded proof. It ended in frame 20 after 1.2 s.
   * - covers
     - ``smtbmc yices``, steps 250 to 299. A clear cut by a reset with the two words apart
       at step 250, the end of a clear at step 258, and at step 262 a read of plane 3 that
       returns a written, non-zero word after the two words had been apart.
     - ``smtbmc yices`` at step 799, under a fixed stimulus. In the trace the clear runs
       from step 7 to 263, the first plane write after it comes at step 275, and the reader
       first takes bank 1 at step 724.
   * - result
     - Proven for every input sequence that keeps the rule.
     - Proven for the block's RTL.

An earlier version of the check passed in 8 s, but its covers reached only the first cycles
of a clear, the block part had none, and nothing showed where plane 3's read data goes. A free
search for the block's covers was too slow. Bank 1 is first read about 725 cycles after reset,
and ``smtbmc``, checking from step 720, was still undecided there after 19 min, while
``abc bmc3`` had reached frame 530 after 15 min. The cover run therefore fixes the inputs to
one enable write, back-to-back cells of 96 beats and a ready output. That only narrows the
inputs, so what it reaches, the proof's model reaches too. ``abc pdr`` on the writer was
stopped at frame 104 after 63 s, and k-induction took its place.

The parts combine as follows. Take the RTL and the mutant block with the same inputs and the
same start, from a cycle in which the core reset has reached the logic. As long as every
register outside plane 3 is equal in the two blocks, the writer sees the same inputs in both,
and by the second part those inputs keep the rule. The first part then makes the writer's
outputs and planes 0 to 2, 4 and 5 equal, and has plane 3 return the same word after every
read. By the second and third parts, that word is all that the rest of the block takes from
plane 3. So the registers stay equal in the next cycle too, and the ports in every cycle.
This last step is our reasoning, not a tool run. Mutant 18 is therefore unobservable at the
block's ports in functional operation (``scan_en`` low) from the first core reset on.

A failing run
-------------

``make mutant-equivalence MUTANT_EQUIVALENCE_MUTANTS=control`` runs both unit proofs on
mutants that a test does see. Control 93 holds ``lane1_discard`` at 1 on its hold path
instead of inverting it. Control 18 inverts bit 7 of ``write_position`` instead of
``clear_address`` in plane 3's address. Both proofs failed with a counterexample::

   FAIL  control of 93 ingress equivalence    abc pdr, prove, 1 s: DONE (FAIL, rc=2), counterexample build/checks/mutant_equivalence_control/ingress/prove/engine_0/trace.vcd
   FAIL  control of 18 writer equivalence     smtbmc yices, prove, 1 s: DONE (FAIL, rc=2), counterexample build/checks/mutant_equivalence_control/writer/prove/engine_0/trace.vcd
   mutant_equivalence: 0 passed, 2 failed

The trace of control 93 accepts a fragment at step 4 and a one-beat short cell at step 6. At
step 9 the zero fill steps from index 2 while the mutant's ``lane1_discard`` is 1, so
``issue_last`` and ``issue_discard`` differ. The trace of control 18 fails in its first
cycle, on the address of plane 3 outside the clear. We also built the testbench with
Verilator on a copy of the RTL with each control edit, using the unit benches' clock gate
model. Control 93 fails the malformed run (``BENCH FAIL: 1 errors``, from its watchdog) and
passes the workload run, which has no short cells. Control 18 fails both, with
``m_axis_tdata 0000000000000000, expected 03a711b3ffbb1305`` at grid 1 of the workload.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 93
     - survivor, argued unobservable by hand
     - proven equivalent at the ingress ports
   * - 18
     - survivor, argued unobservable by hand
     - shown unobservable at the block's ports with ``scan_en`` low, by the three proven
       parts and the combining argument
   * - control of 93 and of 18
     - not run
     - proofs fail with counterexamples, and the testbench catches both

A lost reset outside the draw
-----------------------------

A one-line fault that the draw does not hold escaped the tests of commit 1d456b5:
``rtl/vaa_predictor.sv`` line 391, ``predict_enable <= 1'b0;`` in the reset branch of the
stage valids, replaced by an empty statement. Built outside the repository with the fault,
the testbench of that commit ended BENCH PASS in all 12 runs (the sign-off command's
Verilator options), and so did the read-side unit bench, the only unit bench that holds the
predictor. ``predict_enable`` is the window-write
enable of a prediction and, with the registered clip flag, forms the predictor's saturation
report. Without its reset it keeps its value through a core reset. A core reset whose first
edge in the core ends the report cycle of a clipped prediction then leaves the report on, and
the register port sets ``STATUS.SATURATED`` at the edge that releases the reset, although the
reset cut the cell (interface, Saturation flag). No run reset the core in the few cycles
around a prediction's report.

The saturated run now times that report from the outside. In a pass without reset it counts
the edges from the accepting edge of the last beat of the cell whose only counted clip is a
prediction to the transfer of the output beat that carries the predicted position (beat 106,
234 edges), then lets the core reset act 1 to 12 edges before that transfer, one pass each,
and reads ``STATUS`` after every reset (commit d5b9430). With the fault, built with the run's
Verilator command outside the repository, the run fails at the pass that acts 3 edges before
the beat: ``STATUS reads 00001001, expected 00000001``, then BENCH FAIL with 8 errors. Without
it the run ends BENCH PASS in 125 us of simulated time (113 us before). The RTL was not
changed.

What was not checked
--------------------

The sign-off command still lists 18 and 93 as survivors, since its own prover does not take
these checks, and both bars pass regardless. The checks cover the RTL only, never a netlist.
Mutant 18 was not checked with ``scan_en`` high in functional operation, where the plane gate
opens in every cycle, nor before the first core reset. The sign-off command's own analysis
also sets aside a change that shows only when a clock gate's test pin rises. The combining
step for mutant 18 is reasoning, and the block's covers were reached under one fixed stimulus
only. The match between the edits and the command's mutants was checked once by hand, not
by the script. The design was not changed.
