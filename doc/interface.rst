======================
Fansipan-VAA interface
======================

Fansipan-VAA takes the 192 channels of one range-Doppler cell on an AXI4-Stream
input and returns the filled 64 x 4 grid of that cell on an AXI4-Stream output, both
on ``core_clk``. A register port on ``cfg_clk`` loads the three tables, sets the gap
count and turns the block on and off. This document gives what a testbench sees at
these ports and registers. The processing between them is in the specification.

Ports
-----

The top module ``fansipan_vaa`` declares its ports in this order.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, up to 250 MHz in any phase to ``core_clk``. It may
       stop while ``cfg_req`` and ``cfg_ack`` are low and ``cfg_rst_n`` is high.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - Two channels, the lower channel in bits 31:0.
   * - ``s_axis_tuser``
     - in
     - 7
     - core
     - Doppler bin in the natural order of the Doppler FFT, taken as signed.
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Marks beat 96 of a cell.
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Input beat accepted.
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - Two grid positions, the lower position in bits 31:0.
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - Marks beat 128 of a grid.
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - Output beat accepted.
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Four-phase request.
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Four-phase acknowledge.
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in ``func``.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs.

A sample on either stream is 32 bits, with I in bits 15:0 and Q in bits 31:16, each
16-bit two's complement. The stream ports are timed against ``core_clk`` with 380 ps
outside the block on every input and 420 ps on every output, the two ready signals
included. The register port is timed against ``cfg_clk`` with 2.0 ns outside in each
direction. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused. The chains
are stitched after placement, and each ``scan_out`` is then driven by the last flop of
its chain.

Input stream
------------

A cell is 96 beats. Beat b (0 to 95) carries channel 2b in bits 31:0 and channel
2b + 1 in bits 63:32, and ``s_axis_tlast`` is high on beat 96 (b = 95) only. The
upstream is expected to hold the cell's Doppler bin on ``s_axis_tuser`` for every
beat, and the block uses each beat's own value for the two channels of that beat.
Values 64 to 127 stand for the bins -64 to -1.

The upstream sends at most one beat every two cycles. The block in turn never accepts
beats in two consecutive cycles, because ``s_axis_tready`` is low in the cycle after
every transfer. ``s_axis_tready`` may be high while ``s_axis_tvalid`` is low. Apart
from the cycle after a transfer, it is low while the block is not running (see the
state table below) and, before the first beat of a new cell, until the last channel
of the cell before has been written (about 12 cycles after its last beat) and the
next bank in turn is free. It may also be low while the ingress completes a short
cell. The usual AXI4-Stream rules apply to the upstream, which holds a beat stable
until it is accepted.

Early and late tlast
~~~~~~~~~~~~~~~~~~~~

A cell that has ``s_axis_tlast`` on beat k, counted from 1, with k < 96 is short. It
is completed as if channels 2k to 191 carried zero samples, which are still written
through their table entries, and ``STATUS.SHORT_CELL`` sets when the beat with
``s_axis_tlast`` is accepted. Its grid leaves as usual. With ``s_axis_tlast`` on beat
40, for example, channels 80 to 191 count as zero.

A cell whose beat 96 has no ``s_axis_tlast`` is long. Beats 97 onward are accepted
and dropped up to and including the beat with ``s_axis_tlast``, and
``STATUS.LONG_CELL`` sets when beat 96 is accepted without ``s_axis_tlast``. The grid
is that of the first 96 beats.

The first cell after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset in mid-cell leaves the upstream holding the rest of the cell that the
reset cut. The first cell that the block accepts after a core reset is therefore
treated as a possible fragment. If it ends (``s_axis_tlast``) before its 96th beat,
it is discarded, no grid leaves for it, and ``STATUS.FRAGMENT`` sets instead of
``STATUS.SHORT_CELL`` when that beat is accepted. A first cell of 96 beats is a normal
cell, and a longer one is a long cell. The first cell ends, for this purpose, at the
first accepted ``s_axis_tlast`` or at its 96th beat, whichever comes first, and the
block treats every later cell as usual.

Output stream
-------------

A grid is 128 beats. Beat b (0 to 127) carries position 2b in bits 31:0 and position
2b + 1 in bits 63:32, where position = 4 x column + row, column 0 to 63 and row 0
to 3. Beat 2c thus carries rows 0 and 1 of column c, and beat 2c + 1 rows 2 and 3.
``m_axis_tlast`` is high on beat 128 (b = 127) only. Grids leave in the order in
which their cells were accepted, one grid for every cell except a discarded
fragment.

With ``m_axis_tready`` held high the output runs at one beat every two cycles, which
is one grid in 256 cycles. The downstream must still accept beats in consecutive
cycles, because the block may present them so while its output FIFO empties after
back-pressure.

Back-pressure
~~~~~~~~~~~~~

``m_axis_tready`` may be low in any cycle and for any time. The block then holds
``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` until the beat is accepted,
its grid reader waits, and once both banks are full it stops accepting input. No
beat is lost on either stream, and the grid values do not depend on the
back-pressure pattern. The only exception is a core reset, after which
``m_axis_tvalid`` falls even though its beat was not accepted.

Enable, disable and idle
------------------------

``CONTROL.ENABLE`` is software's request, and a state machine in the core domain
follows it. Exactly one of the four state bits of ``STATUS`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 13 45 20 22

   * - State
     - Meaning
     - ``s_axis_tready``
     - Next state
   * - IDLE
     - Disabled and drained. No cell is in the ingress, no bank is in use, and the
       reader, window, predictor and output FIFO are empty.
     - low
     - CLEARING when ``ENABLE`` is 1
   * - CLEARING
     - All six planes are written with zero in 256 cycles. The state begins 2
       ``core_clk`` cycles after the cycle in which the write of ``ENABLE`` = 1
       is performed in IDLE, or 1 cycle after IDLE when ``ENABLE`` is 1 as
       STOPPING ends, and lasts 258 cycles.
     - low
     - RUNNING if ``ENABLE`` is 1 at the end, else IDLE
   * - RUNNING
     - Input is accepted.
     - as described above
     - STOPPING when ``ENABLE`` is 0
   * - STOPPING
     - No new cell starts. A cell whose first beat was accepted is accepted to its
       end (``s_axis_tlast``, through the dropped beats of a long cell), and
       everything drains, every output beat included.
     - as in RUNNING until the cell in progress has ended, then low
     - IDLE once all is drained. With the last output beat accepted at edge L,
       IDLE is registered at edge L + 2. The dropped beats of a long cell or a
       discarded fragment can end later. IDLE then comes at T + 2 after the
       dropped beats of a long cell and at T + 13 after a discarded fragment,
       with T the edge that accepts their ``s_axis_tlast``. IDLE is never
       registered before edge P + 4, with P the edge that starts the cycle in
       which the write of ``ENABLE`` = 0 is performed.

Input is enabled only in RUNNING with ``CONTROL.ENABLE`` at 1, and ``s_axis_tready``
follows one cycle later. A first beat can therefore still be accepted at the edge that
registers STOPPING, which is the 2nd edge after the start of the cycle in which the
write of ``ENABLE`` = 0 is performed, and no cell begins after it. A disable in mid-cell therefore takes effect at the end of the cell in
progress, and that cell's grid still leaves. A write of ``ENABLE`` = 1 during
STOPPING takes effect only once IDLE is reached, and the block then goes through
CLEARING to RUNNING. STOPPING lasts as long as the upstream takes to end its cell and
the downstream to accept the last beat, so a block whose ``m_axis_tready`` stays low
never reaches IDLE.

The tables, their staging registers and ``GAP_COUNT`` are written and read only in
IDLE. Software disables the block, waits until ``STATUS.IDLE`` reads 1, makes its
changes and enables the block again.

Register port protocol
----------------------

The register port uses a four-phase handshake on ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
       ``cfg_wdata``, and holds all of them stable until ``cfg_ack`` is high.
   * - 2
     - The block performs the access and raises ``cfg_ack``. In the same cycle
       ``cfg_rdata`` is loaded with the read value, or with zero for a write.
   * - 3
     - The host drops ``cfg_req``.
   * - 4
     - The block drops ``cfg_ack`` once its core side has seen the request fall.
   * - 5
     - The host raises the next ``cfg_req`` only while ``cfg_ack`` is low.

``cfg_rdata`` is a ``cfg_clk`` register. It holds its value until the next
acknowledge or a cfg reset (Resets), so the host can sample it at any time after ``cfg_ack`` rises. The
block's outputs change only after a rising edge of ``cfg_clk`` and are valid 2.0 ns
before the next one. The host's inputs must be valid 2.0 ns after a rising edge.

Only two levels cross between the clocks, the request into ``core_clk`` and the
acknowledge into ``cfg_clk``, each through a two-flop synchronizer. Address,
direction and write data are held in ``cfg_clk`` registers from the request until
the acknowledge and sampled by the core under its synchronized request. The core
loads its read-data hold register one cycle before it raises its acknowledge and
keeps it until it performs the next access, through a cfg reset too, and the
``cfg_clk`` side captures it under its synchronized acknowledge. Read data thus never passes a synchronizer bit by bit, and
two reads in a row with different values each return their own value.

The core performs each access in one ``core_clk`` cycle. With the clocks at 250 MHz
and 1.0 GHz, ``cfg_ack`` rises at the 4th ``cfg_clk`` edge after the edge that samples
``cfg_req``, and a whole four-phase access takes 9 ``cfg_clk`` cycles, so loading the
896 table words in use takes about 32 us. The host must still not assume a fixed
access time, because every edge of the handshake passes a synchronizer, which can
take one cycle more.

Register map
------------

``cfg_addr`` is a word address, and every word is 32 bits. The region is
``cfg_addr[15:12]``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Region
     - Addresses
     - Contents
   * - 0
     - 0x0000 to 0x0FFF
     - ``CONTROL`` at 0x0000, ``STATUS`` at 0x0001, ``GAP_COUNT`` at 0x0002. Every
       other address reads 0 and ignores writes.
   * - 1
     - 0x1000 + 2 x index + word
     - Channel table, index = ``cfg_addr[8:1]`` (0 to 255), word =
       ``cfg_addr[0]``. ``cfg_addr[11:9]`` is ignored.
   * - 2
     - 0x2000 + 4 x index + word
     - Gap table, index = ``cfg_addr[7:2]`` (0 to 63), word = ``cfg_addr[1:0]``.
       ``cfg_addr[11:8]`` is ignored.
   * - 3
     - 0x3000 + index
     - Cosine/sine table, index = ``cfg_addr[7:0]``. ``cfg_addr[11:8]`` is ignored.
   * - 4 to 15
     - 0x4000 to 0xFFFF
     - Unmapped. Reads return 0, writes are ignored, and no status bit sets.

Because the ignored bits are not decoded, 0x1200 reaches the same word as 0x1000.
An access to an unmapped address, or to an unused address of region 0, is
acknowledged like any other.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 48

   * - Register
     - Bits
     - Access
     - Reset
     - Function
   * - ``CONTROL``
     - 0
     - read/write
     - 0
     - ``ENABLE``, software's request to run.
   * - ``CONTROL``
     - 31:1
     - read only
     - 0
     - Read 0, writes ignored.
   * - ``STATUS``
     - 0
     - read only
     - 1
     - ``IDLE``
   * - ``STATUS``
     - 1
     - read only
     - 0
     - ``CLEARING``
   * - ``STATUS``
     - 2
     - read only
     - 0
     - ``RUNNING``
   * - ``STATUS``
     - 3
     - read only
     - 0
     - ``STOPPING``
   * - ``STATUS``
     - 8
     - write 1 to clear
     - 0
     - ``SHORT_CELL``, a cell ended before its 96th beat.
   * - ``STATUS``
     - 9
     - write 1 to clear
     - 0
     - ``LONG_CELL``, a cell's 96th beat came without ``s_axis_tlast``.
   * - ``STATUS``
     - 10
     - write 1 to clear
     - 0
     - ``BUSY_ACCESS``, a table or ``GAP_COUNT`` access was refused outside IDLE.
   * - ``STATUS``
     - 11
     - write 1 to clear
     - 0
     - ``FRAGMENT``, the first cell after a core reset ended early and was
       discarded.
   * - ``STATUS``
     - 12
     - write 1 to clear
     - 0
     - ``SATURATED``, a result was clamped in a cell whose grid left the block.
   * - ``STATUS``
     - 7:4, 31:13
     - read only
     - 0
     - Read 0.
   * - ``GAP_COUNT``
     - 6:0
     - read/write in IDLE
     - 0
     - Number of gap table entries in use, 0 to 64. The whole 32-bit
       write value is compared with 64, and a larger value is stored as 64
       (0x100 gives 64).
   * - ``GAP_COUNT``
     - 31:7
     - read only
     - 0
     - Read 0 and not stored. A write value with any of these bits set is above
       64, so it stores 64.

``STATUS`` therefore reads 0x0000_0001 after reset. Bits 8 to 12 are sticky. A write
clears each of them whose ``cfg_wdata`` bit is 1 and leaves the others, and writes
to the state bits are ignored.

``SHORT_CELL``, ``LONG_CELL`` and ``FRAGMENT`` are registered at the edge after the one
that accepts their beat. A read performed in the cycle that begins at the accepting
edge therefore returns the old value, and a clear performed in that cycle leaves the
bit set.

Saturation flag
~~~~~~~~~~~~~~~

``STATUS.SATURATED`` sets when a result that the block clamps to 16 bits lies outside
-32768 to 32767 after rounding, in its real or imaginary part, and belongs to a cell
whose grid leaves the block. These results are the rotation and the gain of each channel,
the sum of the planes at each position and each prediction (specification,
Arithmetic). A clip in the ingress is reported with the last channel write of its
cell, so it never sets the bit before the cell's last beat has been accepted. The
bit is 1 before the first beat of that grid appears on ``m_axis`` for a clip in the
ingress, and before the beat that carries the position for a clipped plane sum or
prediction. A read of ``STATUS`` requested after that beat has appeared therefore
returns 1, unless the bit has been cleared since. The set cycle of each result and
the latency of a read are derived in the specification (Arithmetic, Saturation
flag).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A clip only in the first cell after a core reset, which ends early (for
       example with ``s_axis_tlast`` on beat 40) and is discarded
     - The bit stays 0. The same clip in a first cell of 96 beats sets it.
   * - A clip only in a channel that a later channel of its cell overwrites
       (same position and plane), a zero-filled channel of a short cell included
     - The bit sets, although the grid holds the later channel's value.
   * - A clip only in channels whose plane is 3
     - The bit stays 0, since these channels are written nowhere.
   * - A clipped plane sum at a gap position
     - Not counted, because the prediction replaces it. The prediction sets the
       bit if it clips.
   * - A clipped channel at a gap position
     - Counted. The ingress does not know the gap list, so its clip counts
       although the prediction replaces the plane sum.
   * - A clip in a short or long cell
     - Counted as in any cell whose grid leaves. The zero samples of a short cell
       do not clip, and the beats that a long cell drops are not processed.
   * - A clip in a cell that a core reset cuts
     - Lost with the cell. The reset clears the bit.

Channel table words
~~~~~~~~~~~~~~~~~~~

Entry i is at 0x1000 + 2i (word 0, entry bits 31:0) and 0x1000 + 2i + 1 (word 1,
entry bits 63:32). Entries 192 to 255 are stored and read back but not used.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Word
     - Bits
     - Field
     - Access
   * - 0
     - 15:0
     - slot phase step, unsigned, one turn is 2^16
     - A write loads the channel staging register, whatever the index. A read
       returns entry bits 31:0 from the table.
   * - 0
     - 31:16
     - calibration phase, unsigned, one turn is 2^16
     - as above
   * - 1
     - 15:0
     - gain, Q1.15 signed
     - A write at index i commits {``cfg_wdata``, staging} to entry i. A read
       returns entry bits 63:32 from the table.
   * - 1
     - 23:16
     - grid position, 0 to 255
     - as above
   * - 1
     - 25:24
     - plane 0 to 2, or 3 to discard the channel
     - as above
   * - 1
     - 31:26
     - reserved, stored and read back
     - as above

Where two channels name the same position and plane, the later channel in channel
order is stored, and a clip of either sets ``STATUS.SATURATED``.

Gap table words
~~~~~~~~~~~~~~~

Entry i is at 0x2000 + 4i + w for words w = 0 to 3, word w holding entry bits
32w + 31 to 32w. Writes of words 0, 1 and 2 load gap staging registers 0, 1 and 2,
whatever the index. A write of word 3 at index i commits {``cfg_wdata``, staging 2,
staging 1, staging 0} to entry i. A read of any word returns that word of entry i
from the table. Three of the tap coefficients straddle two words.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - 10:0
     - tap 0 coefficient, real part, Q2.9 signed
   * - 0
     - 21:11
     - tap 0 coefficient, imaginary part
   * - 0
     - 28:22
     - tap 0 backward distance, unsigned
   * - 0
     - 31:29
     - tap 1 coefficient, real part, bits 2:0
   * - 1
     - 7:0
     - tap 1 coefficient, real part, bits 10:3
   * - 1
     - 18:8
     - tap 1 coefficient, imaginary part
   * - 1
     - 25:19
     - tap 1 backward distance
   * - 1
     - 31:26
     - tap 2 coefficient, real part, bits 5:0
   * - 2
     - 4:0
     - tap 2 coefficient, real part, bits 10:6
   * - 2
     - 15:5
     - tap 2 coefficient, imaginary part
   * - 2
     - 22:16
     - tap 2 backward distance
   * - 2
     - 31:23
     - tap 3 coefficient, real part, bits 8:0
   * - 3
     - 1:0
     - tap 3 coefficient, real part, bits 10:9
   * - 3
     - 12:2
     - tap 3 coefficient, imaginary part
   * - 3
     - 19:13
     - tap 3 backward distance
   * - 3
     - 27:20
     - gap position, 0 to 255
   * - 3
     - 31:28
     - reserved, stored and read back

Cosine/sine table words
~~~~~~~~~~~~~~~~~~~~~~~

Entry i is the single word at 0x3000 + i, with the cosine in bits 15:0 and the sine
in bits 31:16, both Q1.15 signed. A write stores the word and a read returns it.

Staging registers
~~~~~~~~~~~~~~~~~

The channel table has one 32-bit staging register and the gap table three. They
keep their value after a commit, a core reset clears them to 0, and they cannot be
read. A commit always uses the staging registers' contents at the time of the
commit, so staging writes may interleave freely with commits to other indexes. For
example, writing 0x11 to 0x1000 (index 0, word 0), then 0x22 to 0x1005 (index 2,
word 1), then 0x33 to 0x1007 (index 3, word 1) gives entry 2 = 0x0000_0022_0000_0011
and entry 3 = 0x0000_0033_0000_0011. The port performs one access at a time, so a
staging write and a commit never meet in one cycle.

Table access while busy
~~~~~~~~~~~~~~~~~~~~~~~

An access to a table word (staging writes included) or to ``GAP_COUNT`` in any
state other than IDLE is acknowledged, writes nothing, reads 0 and sets
``STATUS.BUSY_ACCESS``. Note that ``GAP_COUNT`` also reads 0 while the block runs.
Accesses are performed one after the other, so once the write that sets ``ENABLE``
has been acknowledged, every later table access is refused until ``STATUS.IDLE``
reads 1 again.

Resets
------

Each domain has its own asynchronous, active-low reset pin, and the block
synchronizes each pin in the domains that use it. Counting the rising edges of the
domain's clock after the pin falls, the synchronized reset is asserted at the 2nd
edge, and from there ``s_axis_tready`` and ``m_axis_tvalid`` (core) or ``cfg_ack``
(cfg) are held low. No transfer completes on that domain's ports from the 3rd edge,
while transfers at the 1st or 2nd edge may still complete. A cfg reset also clears
``cfg_rdata`` to 0 at the 3rd ``cfg_clk`` edge. At the 1st and 2nd edges
``cfg_rdata`` holds its last value or takes what the access whose acknowledge the
reset hides returns (its read value, or zero for a write), and the choice is free.
After the pin rises, the synchronized reset is released at the 2nd rising edge, and
the ports stay quiet until the logic asks again. In ``test_mode`` each synchronized reset follows its pin directly.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Pin
     - Minimum low time
     - Ports stopped from
     - Released at
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - 3rd rising ``core_clk`` edge
     - 2nd rising ``core_clk`` edge after the pin rises
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - 3rd rising ``cfg_clk`` edge
     - 2nd rising ``cfg_clk`` edge after the pin rises (its copy in ``core_clk``
       at the 2nd ``core_clk`` edge)

The clocks that a reset reaches must run while it is low, ``core_clk`` for
``core_rst_n`` and both clocks for ``cfg_rst_n``. The ``core_rst_n`` minimum lets the
synchronizer capture the reset even when its first flop goes metastable at the
falling edge.

The ``cfg_rst_n`` minimum protects the handshake. The request level that the core
synchronizes falls only once the cfg side's reset has taken effect, at the 3rd
``cfg_clk`` edge after the pin falls, and then takes up to three ``core_clk`` edges
to pass the synchronizer, about 15 ns in all. The core side of the handshake is reset
by its own copy of ``cfg_rst_n`` in ``core_clk``, which is released about two
``core_clk`` cycles after the pin rises. With a pulse shorter than about four
``cfg_clk`` cycles, the core could leave its handshake reset while it still sees the
old request high, take it for a new one and repeat an access that it had already
finished. Eight cycles give twice the margin.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - ``CONTROL``, state
     - 0, IDLE
     - unchanged
   * - ``STATUS`` sticky bits (8 to 12)
     - 0
     - unchanged
   * - ``GAP_COUNT``
     - 0
     - unchanged
   * - staging registers
     - 0
     - unchanged
   * - cells and grids in flight
     - Lost. All banks are free and the output FIFO is empty. A grid partly sent
       is cut short without ``m_axis_tlast``, and ``m_axis_tvalid`` is low.
     - unchanged, the streams keep running
   * - next cell accepted
     - treated as a possible fragment
     - as usual
   * - handshake (request, acknowledge, held read data)
     - unchanged
     - both sides idle, ``cfg_ack`` low from the 2nd ``cfg_clk`` edge and
       ``cfg_rdata`` 0 from the 3rd
   * - SRAM contents (tables and planes)
     - kept
     - kept

A core reset turns the block off, so software must write ``GAP_COUNT`` and
``CONTROL`` again before input flows. The tables need no reload. After a core
reset, the planes are cleared by the next enable as usual.

Register access during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Request raised while the core is in reset
     - It waits and is performed once the core leaves reset, on registers that
       hold their reset values. A read of ``STATUS`` returns 0x0000_0001, and a
       write of ``CONTROL`` = 1 starts CLEARING.
   * - Request raised in the first cycle after the core's reset is released
     - Performed as usual.
   * - Access already acknowledged when ``core_rst_n`` falls
     - Not repeated. ``cfg_ack`` and ``cfg_rdata`` stay as they were, and
       ``cfg_ack`` falls after the host drops ``cfg_req``, even while the core is
       still in reset.
   * - Access that the core has started but not yet acknowledged when its reset is
       asserted
     - The order is free. The access either completes before the reset, in which
       case a register write is then undone by the reset, or it is performed after
       the reset. The host sees one acknowledge in both cases.
   * - Access in flight when ``cfg_rst_n`` falls
     - Acknowledged only at the 1st ``cfg_clk`` edge after the fall, and then a
       read carries its own read data. From the 2nd edge it is never acknowledged.
       The core may already have performed an access that is not acknowledged, so
       the outcome is free, and a write that was performed stays in effect. The
       host is assumed to be reset with the port and reads back what it needs.
   * - Request after ``cfg_rst_n`` rises
     - ``cfg_req`` must be low when the pin rises. A request raised before the
       synchronized reset is released waits for the release and is then performed
       as usual, also in the first cycle after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An event and a write 1 to clear of the same ``STATUS`` bit (8 to 12) in
       one cycle
     - The bit stays set.
   * - A ``CONTROL`` write of ``ENABLE`` = 0 while a cell with a clip is in
       progress
     - The cell completes and its grid leaves, so ``STATUS.SATURATED`` sets. It
       does so before ``STATUS.IDLE`` reads 1, so a read that shows IDLE also
       shows the bit unless it was cleared in between.
   * - A staging write and a commit
     - They never meet in one cycle. A commit uses the staging contents written
       before it, whatever index those writes named.
   * - A ``CONTROL`` write during CLEARING
     - The clear runs to its end. The value of ``ENABLE`` at that point decides
       between RUNNING and IDLE, so 0 followed by 1 ends in RUNNING.
   * - A ``CONTROL`` write during STOPPING
     - The stop runs to IDLE. If ``ENABLE`` is 1 at that point, the block goes on
       to CLEARING and RUNNING.
   * - A ``CONTROL`` write of ``ENABLE`` = 0 while the first beat of a cell is
       offered
     - The order is free. Either the beat is accepted and its cell completes, or
       the beat waits at the input until the block runs again. No beat is lost. A
       first beat can still be accepted up to the 2nd ``core_clk`` edge after the
       start of the cycle in which the write is performed, never later.
   * - A table access and a change of state
     - A table access in IDLE is performed, and in any other state refused. The
       access that sets ``ENABLE`` is acknowledged before any later one starts, so
       the outcome is defined by the order of the accesses.
   * - The register port and the datapath on one table
     - They never meet, because the datapath uses no table in IDLE and the port
       uses them only in IDLE.
   * - A register access during a core reset
     - It waits for the end of the reset.
   * - A core reset during an access
     - As in the table above. Only an access not yet acknowledged is free in
       order.
