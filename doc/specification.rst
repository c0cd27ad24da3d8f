==========================
Fansipan-VAA specification
==========================

Fansipan-VAA is the virtual aperture assembler of an automotive 4D imaging radar.
The array has 12 transmitters, used one after the other in 12 time slots, and 16
receivers, so every range-Doppler cell carries 192 virtual channels. For each cell
the block takes these 192 channels from an AXI4-Stream input, removes the Doppler
phase that each transmit slot has picked up, applies the channel calibration, and
places every channel on a grid of 64 azimuth columns by 4 elevation rows. Positions
that several channels share are averaged, and positions that no channel reaches are
predicted from their neighbors. The filled grid of 256 positions leaves on a second
AXI4-Stream toward the angle-FFT engine. One cell is finished every 256 cycles of the
1.0 GHz core clock.

The block is hardened as one flat level, ``fansipan_vaa``, on ASAP7 with nine SRAM
macros. Synthesis keeps the module hierarchy so that we can find and measure each
unit in the layout. What is seen at the ports and registers is specified in the
interface document, and the chip team's view is in the integration notes.

Units and pipeline
------------------

Data flows from the input stream on the south edge up through the ingress to the
grid planes under the north edge, and from there down through the reader, window and
predictor to the output stream, also on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 50 18 10

   * - Unit (module)
     - Function
     - Memories
     - Planned cells
   * - ingress (``vaa_ingress``)
     - Splits each beat into its two channels and handles one channel a cycle. It
       reads the channel's table entry, forms the phase, reads the cosine/sine table,
       rotates the sample and applies the real gain.
     - channel table, cosine/sine table
     - 5,000
   * - grid writer (``vaa_grid_writer``)
     - Writes each channel into its plane at its position in the bank being filled.
       It clears all planes when the block is enabled and owns the bank hand-off.
     - six grid planes (write side)
     - 1,000
   * - grid reader (``vaa_grid_reader``)
     - Reads one position a cycle from the three planes of the full bank and sums
       them with saturation.
     - six grid planes (read side)
     - 1,500
   * - window (``vaa_window``)
     - Register file of ``WINDOW_COLUMNS`` x 4 positions of 32 bits in flops and
       multiplexers, with one write port for the reader, one for the predictor, four
       tap read ports and one drain read port.
     - none
     - 14,000 at 16 columns
   * - predictor (``vaa_predictor``)
     - Four-tap complex linear prediction of each gap, rows interleaved, in a loop
       of four cycles.
     - gap table
     - 10,000
   * - output packer (``vaa_output_packer``)
     - Pairs positions into beats, holds the output FIFO and returns credits to the
       reader.
     - none
     - 2,000
   * - register port (``vaa_register_port``)
     - Four-phase handshake on ``cfg_clk``, the crossing into ``core_clk``, control
       and status registers, and table access through staging registers.
     - none
     - 2,500

Every SRAM macro, clock gate and synchronizer sits behind a wrapper
(``vaa_sram_256x32``, ``vaa_sram_256x64``, ``vaa_sram_64x256``, ``vaa_clock_gate``,
``vaa_sync`` and ``vaa_reset_sync``). The plan came to about 36,000 logic cells. The
first synthesis with 12 window columns gave 55,137 cells (49,064 without buffers and
ties), and about 40,000 of them are in the window and predictor, because a window
column costs about 1,790 cells instead of the planned 900 (see the section on
``WINDOW_COLUMNS``). The RTL has 80 clock gates, 48 of them on the window slots.
Placement with setup repair brings the count to 59,883 cells before the clock tree
and hold repair.

Latencies
~~~~~~~~~

The latencies of the ingress and of the read side are properties of the RTL and not
of the interface. The testbench checks order, values and throughput, never a fixed
latency, and the bounds that the units must meet are derived in the sections on the
bank hand-off and on throughput.

The ingress issues lane 0 of a beat in the cycle after the edge that accepts the beat,
and lane 1 in the cycle after that. Counted for lane 0 from the accepting edge, the
ingress runs these stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - Channel table read. The sample and the bin are registered.
   * - 2
     - Table entry registered.
   * - 3
     - Phase formed and registered.
   * - 4
     - Cosine/sine table read, with the other fields held for one stage.
   * - 5
     - Cosine and sine registered.
   * - 6
     - Four 16 x 16 rotation products registered.
   * - 7
     - Rotation sums rounded, saturated and registered.
   * - 8
     - Two gain products registered.
   * - 9
     - Gain results rounded, saturated and registered.
   * - 10
     - Write into the plane.

The write thus reaches the plane 10 cycles after the accepting edge for lane 0 and
11 cycles after it for lane 1.

On the read side the reader issues a read in cycle 0, the three plane words are
registered in cycle 1 and their sum in cycle 2. The predictor's own cycles follow in
the section on the loop. With an empty output FIFO a beat appears on ``m_axis`` 10
cycles after the read of its even position.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 25 25

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Access
   * - six grid planes
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - two banks of three overlap planes, one sample per position
     - written by the grid writer, read by the grid reader
   * - channel table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one entry per channel, entries 0 to 191 used
     - read by the ingress, loaded and read back by the register port
   * - gap table
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - up to 64 gap entries of 128 bits
     - read by the predictor, loaded and read back by the register port
   * - cosine/sine table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 256 phases
     - read by the ingress, loaded and read back by the register port

The nine macros cover 7 x 351.1 + 702.2 + 1,556.1 = 4,716 um2. Each wrapper has the
same ports (``clock``, ``enable``, ``write``, ``address``, ``write_data``,
``read_data``). Read data is valid in the cycle after an access with ``enable``
high, and after a write it is the word as it was before the write. No unit uses
``read_data`` in any other cycle. Simulation uses our own behavioural model
of each macro, because ``fakeram7_64x256`` ships only a stub and the shipped models
of the others OR a write into the old word instead of replacing it. Only bits 127:0
of the gap table are connected, since a gap entry needs 128 bits.

Data formats
------------

Samples, beats and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample, whether a channel or a grid position, is 32 bits with I in bits 15:0 and Q
in bits 31:16, each a 16-bit two's complement number. A cell arrives as 96 input
beats. Beat b (0 to 95) carries channel 2b in ``s_axis_tdata[31:0]`` and channel
2b + 1 in ``s_axis_tdata[63:32]``, and the channel number is the index of its
channel table entry. ``s_axis_tuser`` holds the cell's Doppler bin in the natural
order of the Doppler FFT. The block uses each beat's own ``s_axis_tuser`` for that
beat's two channels.

Grid positions are numbered column-major, position = 4 x column + row, with
column 0 to 63 (azimuth) and row 0 to 3 (elevation). A grid leaves as 128 output
beats, and beat b carries position 2b in ``m_axis_tdata[31:0]`` and position 2b + 1
in ``m_axis_tdata[63:32]``. Beat 2c therefore holds rows 0 and 1 of column c, and
beat 2c + 1 holds rows 2 and 3. For example, position 37 is column 9, row 1, and it
leaves in the upper half of beat 18.

Channel table entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - Slot phase step, unsigned, one turn is 2^16.
   * - 31:16
     - Calibration phase, unsigned, one turn is 2^16.
   * - 47:32
     - Gain, Q1.15 signed. It includes the calibration amplitude and the factor
       1/n for a position that n channels share.
   * - 55:48
     - Grid position, 0 to 255.
   * - 57:56
     - Plane, 0 to 2. Code 3 discards the channel, which is then written nowhere.
   * - 63:58
     - Reserved. Stored and read back, no function.

For example, channel 13 in transmit slot 6 with a calibration phase of 0x0080, a gain
of 0.5, position 37 and plane 1 has the entry 0x0125_4000_0080_0100. The Doppler
phase of slot s grows by s/1536 turn per bin (one turn across 12 slots and 128 bins),
which is the step 0x0100 for slot 6. Whether the rotation adds or removes that phase
follows from the sign of the step or of the loaded sine, which software chooses.

Cosine/sine table entry
~~~~~~~~~~~~~~~~~~~~~~~

Bits 15:0 hold the cosine and bits 31:16 the sine, both Q1.15 signed. Entry k is
meant for the angle k/256 turn, but the hardware uses whatever software loads. Note
that +1.0 cannot be represented, so software loads 32767 for it.

Gap table entry
~~~~~~~~~~~~~~~

An entry describes one gap and four taps k = 0 to 3. Tap k starts at bit 29k.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 29k + 10 : 29k
     - Tap k coefficient, real part, Q2.9 signed (11 bits, -2.0 to 1.998).
   * - 29k + 21 : 29k + 11
     - Tap k coefficient, imaginary part, Q2.9 signed (11 bits).
   * - 29k + 28 : 29k + 22
     - Tap k backward distance in positions, unsigned 7 bits.
   * - 123:116
     - Gap position, 0 to 255.
   * - 127:124
     - Reserved. Stored and read back, no function.

For example, a gap at position 9 that copies its left neighbor (position 5, the same
row one column back) has tap 0 with distance 4 and coefficient 1.0 (512), and three
taps of coefficient 0. Its four 32-bit words, lowest first, are 0x0100_0200,
0x0000_0000, 0x0000_0000 and 0x0090_0000.

Arithmetic
----------

Every rotation, gain and tap sum is kept at full precision and then rounded and
saturated exactly once::

   round_sat(v, s) = saturate16( floor( (v + 2^(s-1)) / 2^s ) )

Here saturate16 clamps to -32768 to 32767. The floor is an arithmetic shift right,
so halves round up, toward plus infinity (1.5 becomes 2, -1.5 becomes -1).

The ingress handles channel c of a beat whose ``s_axis_tuser`` is u in these steps:

#. It reads the entry of channel c from the channel table.
#. It takes u as a 7-bit signed bin, so values 64 to 127 stand for -64 to -1.
#. It forms phase = (bin x step + calibration phase) mod 2^16.
#. It reads (cos, sin) from the cosine/sine table at phase[15:8].
#. It rotates, re = round_sat(xr cos - xi sin, 15) and
   im = round_sat(xr sin + xi cos, 15).
#. It applies the gain, yr = round_sat(re x gain, 15) and
   yi = round_sat(im x gain, 15).
#. Unless the plane is 3, it writes {yi, yr} into that plane of the bank being
   filled, at the channel's position.

Bin 127 must act as bin -1. With the slot 6 step of 0x0100, bin 127 gives the phase
0xFF00 and table entry 255, which is -1/256 turn. Taken as unsigned, it would give
entry 127, close to half a turn. The table index is truncated, not rounded, so
software that wants the nearest entry adds 0x0080 to the calibration phase.

A worked example with a quarter-turn entry (cos = 0, sin = 32767) and gain 0.5
(16384) on the sample x = (1001, -2001):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Step
     - Exact value
     - Result
   * - rotation, re
     - 2000.94
     - 2001
   * - rotation, im
     - 1000.97
     - 1001
   * - gain, yr
     - 1000.5
     - 1001
   * - gain, yi
     - 500.5
     - 501

A rotated component saturates whenever it passes full scale. The sample
(32767, 32767) turned by an eighth of a turn (cos = sin = 23170) gives im = 46339,
which saturates to 32767, and (-32768, 0) turned by (cos, sin) = (-32768, 0) gives
re = 2^30 / 2^15 = 32768, which saturates as well.

The grid reader adds the three planes of a position at full precision and
saturates once, for I and Q alike. Planes holding 20000, 20000 and -10000 give
30000, and 20000, 20000 and 0 give 32767.

The predictor forms S = sum over k of c_k t_k, with the complex product
c t = (cr tr - ci ti) + j(cr ti + ci tr) and cr, ci the signed 11-bit integers, and
writes (round_sat(S_re, 9), round_sat(S_im, 9)). Two taps of coefficient 0.5 (256)
on real values 1001 and 1000 give S = 512256, which becomes 1001 (1000.5 rounded
up). The largest sum, about 4 x 2^26, needs 30 bits up to the rounding.

Saturation flag
~~~~~~~~~~~~~~~

``STATUS.SATURATED`` (bit 12) tells software that a result was clamped in a cell
whose grid left the block.

Every saturating result also gives a clip flag, which is 1 when the rounded value
lies outside -32768 to 32767 before it is clamped, in the real or the imaginary
part. The flag thus says whether saturate16 changed the value. The results are the
rotation sums and gain results of the ingress, the plane sums of the reader and the
tap sums of the predictor, in either lane. For example, (-32768, 0) turned by
(cos, sin) = (-32768, 0) gives re = 32768 and sets the flag, and so do planes holding
20000, 20000 and 0. A value of 32767.4 rounds to 32767 and does not.

A flag counts only when its result belongs to a cell whose grid leaves the block:

* The ingress carries each channel's flag to the channel's write and gathers the
  flags of a cell there. It reports them at the cell's last write, in the cycle in
  which the bank becomes full. The last write of a discarded fragment carries the
  discard mark, so it reports nothing and clears what the fragment gathered.
* A channel whose plane is 3 is written nowhere, and its flag is dropped at the
  write.
* The predictor drops the flag of a plane sum at a gap position, because the
  prediction replaces that sum. It decides this from the comparison with the head
  of the gap queue that also starts the prediction.
* A channel that a later channel of the cell overwrites (same position and plane)
  still counts, because the ingress gathers the flags per cell, not per position.
* The ingress does not know the gap list. A clipped channel at a gap position
  therefore counts, although the prediction replaces its plane sum.

The three reports are combined into one event at the register port, which sets the
bit in the same way as bits 8 to 11. A core reset clears the bit and the flags that
the ingress has gathered.

The set cycles follow from the RTL. The ingress is counted from the edge that accepts
the channel's beat, for lane 0 as in the section on latencies (lane 1 one cycle
later), and the read side from cycle A of the section on the loop, in which the
reader's sum register holds position p.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Site
     - Flag registered
     - Report registered
     - Bit registered
   * - ingress rotation and gain
     - with the rotation sums in cycle 7 and with the gain results in cycle 9,
       then gathered into the cell's flag at the write in cycle 10
     - in the cycle of the cell's last write
     - one cycle after the cell's last write
   * - reader plane sum
     - with the sum in cycle A - 1
     - in cycle A, unless p is a gap
     - A + 1
   * - predictor tap sum
     - with the prediction in cycle A + 3
     - in cycle A + 4, straight from the registered flag
     - A + 4, with the window write

In a cell of 96 beats the last write is that of channel 191, lane 1 of beat 96, in
cycle 11 after the edge that accepts beat 96, so the bit is registered in cycle 12.
A long cell is the same, since its dropped beats carry no channels. A short cell
with ``s_axis_tlast`` on beat k is completed one channel a cycle. Lane 0 of beat k
(channel 2k - 2) is written in cycle 10 and channel 191 comes 193 - 2k channels
later, so the last write falls in cycle 203 - 2k and the bit in cycle 204 - 2k. For
k = 40 that is cycle 124, and for k = 96 the formula gives 12 again. On the read
side the bit is registered two cycles after a clipped plane sum and one cycle after
a clipped prediction. In every case the bit is set before the beat that carries the
result appears on ``m_axis``. That beat appears no earlier than cycle A + 6, 10
cycles after the read of its even position, and for an ingress clip the reader
takes the bank only after the cell's last write.

The register port performs an access in one ``core_clk`` cycle, the access cycle,
and takes ``STATUS`` into its read-hold register at the end of it. A read therefore
returns the bit as it was registered before the access cycle. For a clip in a full
cell that is a read whose access cycle is cycle 13 after the accepting edge of beat
96 or later, and for a clipped plane sum or prediction one whose access cycle is
A + 2 or A + 5 or later. The access cycle begins at the 3rd ``core_clk`` edge after
the ``cfg_clk`` edge that samples ``cfg_req`` (two edges through the request
synchronizer and one that takes the request), or at the 4th when the synchronizer
resolves late. The core registers its acknowledge two cycles after the access cycle,
and ``cfg_ack`` rises with the new ``cfg_rdata`` at the 3rd ``cfg_clk`` edge after
that (two synchronizer edges and the capture edge). For a read whose access cycle
begins at the edge that registers the bit, the acknowledge follows 3 ``core_clk``
cycles after that edge and ``cfg_rdata`` shows the bit 8 to 12 ns later, so 11 to
15 ns after the bit is registered at 1.0 GHz and 250 MHz, and one ``cfg_clk`` cycle
more when the synchronizer resolves late. A write 1 to clear acts in its access
cycle, and a report in that cycle leaves the bit set.

Bank hand-off
-------------

The six planes form two banks of three (planes 0 to 2 are bank 0, planes 3 to 5 are
bank 1), used strictly in turn, bank 0 first after reset. Each bank moves through four
states:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - free
     - No cell uses the bank. The first beat of a cell is accepted only when the bank
       whose turn it is is free, and that beat claims it.
   * - filling
     - The writer stores the cell's channels into the bank.
   * - full
     - The cell's last write has reached the SRAM. The turn passes to the other bank.
   * - reading
     - The reader issues 256 reads, one a cycle. In the cycle of the last read it
       releases the bank, which is then free.

The reader also takes the banks in turn, and it takes the next full bank in the cycle
after its last read of the bank before, so it issues its reads without a gap, and
these 256 reads set the rate of the block. Because the turn passes only when a bank
becomes full, the first beat of a cell waits until the last write of the cell before
has reached the SRAM, about 12 cycles after that cell's last beat. The input also
waits while the bank in turn is full or being read.

The writer never writes a (position, plane) entry that no channel uses, so that
entry keeps the zero written when the block was enabled. Every channel of a cell is
written on every cell, the missing channels of a short cell included (as zeros), so
a bank never carries values over from the cell before. A channel with plane code 3
is written nowhere, but it still carries the cell's last-write flag, so the bank
becomes full even when channel 191 is discarded.

The fragment discarded after a core reset writes only the channels that it brought,
with no zero-fill. Its last write frees the bank without passing the turn, and the
next cell, which writes every channel, overwrites every entry that the fragment
wrote.

When the block is enabled, the writer writes zero to all six planes at once, one
address a cycle, in 256 cycles. It reports the end 257 cycles after the request, so
CLEARING lasts 258 cycles.

The hand-off bounds the ingress latency. With the input at one beat every two
cycles, a cell's 96 beats span 191 cycles, and the first beat of the next cell can be
accepted 2 cycles after the cell's last write. With L the cycles from the last beat
to the last write, a cell thus takes 192 + L cycles at the input, and the input keeps
up with the reader while L is at most 256 - 192 = 64. The ingress has L = 11, so the
input needs 203 cycles per cell.

Predictor
---------

The predictor walks the positions in reader order, one a cycle, and keeps the
window filled with the final value v[p] of every recent position. For a position
that is not a gap, v[p] is the plane sum. For a gap, v[p] is the prediction, and it
replaces the plane sum. An empty position that is not a gap leaves as its plane sum,
which is zero when no channel maps there.

The loop
~~~~~~~~

With A the cycle in which the reader's sum register holds position p, the
predictor handles p in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - A
     - Position p is written into the window and compared with the head of the
       gap queue.
       On a match the tap slots, zero flags and coefficients are registered.
   * - A + 1
     - Four tap reads from the window, zeroed where the tap rules say, registered
       with the coefficients. The loop starts here.
   * - A + 2
     - Sixteen 16 x 11 products registered.
   * - A + 3
     - Two sums of nine operands (eight products and the rounding constant 2^8),
       shifted right by 9, saturated and registered.
   * - A + 4
     - Window write of the prediction.
   * - A + 5
     - Drain read of p to the output packer.

The loop from the tap read to the window write is four cycles. Because positions are
column-major, the same row of the next column comes four positions later. Each row
therefore runs its own recurrence, and the four rows take turns in the loop, so each
row has four cycles for a result that it needs in the next column. This is the
interleaving that the reference document "Multi-channel pipelined accumulator"
(section Description) applies to accumulators, in the way that "Pipelined
Accumulators" (section Pipelined Accumulator) runs one accumulator per phase of the
loop. Positions are issued at most one a cycle, so p + 4 reads its taps at A + 5 at
the earliest, after the prediction of p is written, and a tap of distance 4 or more
always sees the written prediction.

Tap rules
~~~~~~~~~

For tap k of gap p, with distance d and q = p - d, the tap value follows three
rules:

* It is zero if d = 0, if d > 4 x ``WINDOW_COLUMNS`` - 1, or if q < 0 (a tap
  before position 0 of the cell).
* It is zero if 1 <= d <= 3 and q is a gap of this cell.
* Otherwise it is v[q].

The second rule exists because a tap of distance 1 to 3 on another gap would be read
either before or after that gap's prediction is written, depending on whether the
reader stalled between the two positions. Output back-pressure would then change
the grid. For example, with gaps at 40 and 43 and a tap of distance 3 from 43 onto
40, an unstalled reader reads the tap before 40's prediction is written, while one
stall cycle between 41 and 42 delays the read until after it. The predictor decides
the rule from the gap flags of the last three positions, never from timing, so the
tap reads zero in both cases. A tap of distance 1 to 3 on a position that is not a
gap reads its plane sum as usual.

The gap pointer
~~~~~~~~~~~~~~~

The gap set comes from entries 0 to ``GAP_COUNT`` - 1 of the gap table, applied in
order. The predictor holds a pointer i, which starts at 0 for each cell. Position p
is a gap exactly when i < ``GAP_COUNT`` and the position of entry i is p, and then i
advances. An entry whose position is not above the position of the entry matched
before it is therefore never matched, and neither is any entry after it. Software
must sort the entries by rising position. With ``GAP_COUNT`` = 4 and entry positions
5, 9, 7 and 12, only 5 and 9 are gaps, while 7 and 12 leave as their plane sums.

The hardware finds that list once rather than for every cell. After reset, after
every gap table read or entry commit from the register port, and after any change of
``GAP_COUNT``, the predictor scans the first ``GAP_COUNT`` entries for their strictly
increasing prefix. It then fetches the entries of that prefix into a two-entry queue
in turn, starting again at entry 0 after the last, and compares each position with
the head of the queue. The predictor is not ready for at most ``GAP_COUNT`` + 4
cycles during the scan, and the reader waits. Since the table and ``GAP_COUNT``
change only in IDLE, the scan ends long before the first bank of a new run is full.

Window size
~~~~~~~~~~~

The window holds 4 x ``WINDOW_COLUMNS`` slots, 48 at 12 columns, and position p lives
in slot p mod 48. Since 48 is not a power of two, the slot is not a bit field of p.
A 6-bit counter gives it instead, stepping with each position and restarting at
position 0 of each cell. In the cycle in which the predictor reads the taps of p
(A + 1), the reader writes position p + 1 at the latest. That write goes into the
slot of position p + 1 - 48, and the tap read in the same cycle still sees that
slot's old contents. The window thus holds positions p - 47 to p, which are exactly
the taps of distance 0 to 47, and a tap of distance above 47 reads zero. The drain
reads each position at A + 5, after its last possible write (the reader's write, or
for a gap the prediction at A + 4) and long before the reader reuses its slot, and
hands it to the output packer.

The output FIFO holds 6 beats. The reader reserves a beat when it issues an even
position, and gets the credit back when the beat leaves on ``m_axis``, so nothing
between the reader and the packer ever stalls and back-pressure only delays the
reader. A reservation takes 11 cycles to come back and a beat is reserved every 2
cycles, so 6 credits are exactly enough for the reader never to wait for credit while
``m_axis_tready`` is high.

WINDOW_COLUMNS
--------------

``WINDOW_COLUMNS`` is set in the RTL package ``vaa_pkg`` and nowhere else. Its range
is 12 to 24, and the block is built with 12. The plan counted a column as 4 slots of
32 bits, that is 128 flops, their write selects and 128 inputs on each of the five
read multiplexers, about 900 cells. The first synthesis gave 62,294 cells at 16
columns and 55,137 at 12, so a column costs about 1,790 cells, because each slot also
carries four 32-bit tap read multiplexers. Placement adds buffers to these counts,
so even the smallest window lands above 50,000 placed cells, and 12 columns come
nearest to it (runs/window_columns.rst). Throughput does not depend on the column
count, because the window size only bounds the tap distance (47 positions at 12
columns, 63 at 16, 95 at 24).

Throughput
----------

The reader issues one position a cycle and a grid has 256 positions, so a cell takes
256 cycles. At 1.0 GHz that is 3.9 million cells per second. A cube of 512 range
bins by 128 Doppler bins (65,536 cells) takes 16.8 ms, about a third of a 50 ms
frame. The other two stages keep up with this rate:

* The input brings 96 beats at one every two cycles, 191 cycles from first to last
  beat, and the ingress handles its 192 channels at one a cycle.
* The output sends 128 beats at one every two cycles, which is exactly 256 cycles.

The rate holds with ``m_axis_tready`` high and input offered at one beat every two
cycles. The workload run of the testbench measures it and prints
``FIGURE cycles_per_cell N``, which is 256 on the current RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.0 GHz
     - Streams, datapath, every register and table, the core side of the
       register port.
   * - ``cfg_clk``
     - 250 MHz
     - The host side of the register port only. It is asynchronous to ``core_clk``.

Every register and table lives in the ``core_clk`` domain. Only the request and
acknowledge levels of the register port cross between the domains, each through a
two-flop synchronizer (``vaa_sync``). The address, direction and write data are held
stable in ``cfg_clk`` registers and sampled by the core under its synchronized
request. The core sets its read-data hold register one cycle before it raises its
acknowledge and keeps it until the request falls, and the ``cfg_clk`` side captures
it under its synchronized acknowledge.

Each domain has its own active-low reset pin. Three reset synchronizers
(``vaa_reset_sync``) bring ``core_rst_n`` into ``core_clk``, ``cfg_rst_n`` into
``cfg_clk``, and ``cfg_rst_n`` into ``core_clk`` for the core side of the handshake.
Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The port outputs ``s_axis_tready`` and ``m_axis_tvalid`` are
gated by the synchronized core reset and ``cfg_ack`` by the synchronized cfg reset,
so no port takes a transfer once its domain's reset has reached the logic. The
reset latencies, the minimum widths and the effect of each reset alone are
specified in the interface document.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.0 GHz, ``cfg_clk`` 250 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

The block has full scan. Every flop is replaced by a scan flop at the floorplan,
4,379 ``SDFHx1`` flops in all, and after placement they are stitched by location into
16 chains of 273 to 274 flops from ``scan_in[15:0]`` to ``scan_out[15:0]``. The
chains take the 87 ``cfg_clk`` flops first, at the west edge, and then the
``core_clk`` flops from west to east, so only chain 0 changes clock. It does so
through one lockup latch (``DLLx1``) placed next to its last ``cfg_clk`` flop. No
chain ends on the first stage of a synchronizer. Each ``scan_in`` pin is buffered,
and each ``scan_out`` is driven by the last flop of its chain.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``vaa_clock_gate``, with
``scan_en`` as their test enable, and gate register banks that share a load enable
(window slots, staging registers, wide pipeline registers with a valid). The RTL has
80 of them. In ``test_mode`` each synchronized reset follows its pin directly,
through a multiplexer after the synchronizer, so the tester controls the resets.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 2.2 times as wide as it is high, at 52% utilization at the
start of placement. Utilization counts the standard cells after scan replacement plus
the 4,716 um2 of macros. The current netlist has 6,733 um2 of cells, which gives a
core of (6,733 + 4,716) / 0.52 = 22,018 um2, about 220.1 um wide and 100.0 um high.
With the height rounded up to 371 rows of 0.27 um and the width to whole sites, the
core is 219.834 x 100.170 um (aspect 2.195, 52.0% utilization). A margin of 2.16 um
on each side makes the die 224.154 x 104.490 um.

The outline is fixed at RTL freeze, from the frozen netlist's area as above: a core
of 219.834 x 100.170 um and a die of 224.154 x 104.490 um. The floorplan script sets
these figures and no longer derives them from the netlist; it prints the starting
utilization that the current netlist gives in the fixed core, and the core that the
computation above would give it, so that a later change of area shows.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in one row along the north edge, west to east in data-flow order:
channel table, cosine/sine table, the three plane pairs, and the gap table. Each
macro has all its pins on one side edge on M4, with the clock, control and address
pins near its top in R0. We therefore place every macro MX (pins west) or R180 (pins
east), which brings those pins to the bottom, next to the logic band. In R0 they
would lie 35 to 47 um from the band, which delays each SRAM clock and worsens the
50 ps hold on about 630 macro inputs.

The two banks of each plane (planes k and k + 3) face each other across a 12 um
channel that holds their port multiplexers, and the backs without pins abut. The gap
table faces east into a strip of its own, 12 to 15 um wide (13.5 um in the current
floorplan), that holds its pin escape, its entry registers and their hold buffers.
The strip lies outside the window region, because the 265 connected pins of the gap
table would otherwise open into the worst congestion of the block. The row takes
16.72 + 8.36 + 3 x (2 x 8.36 + 12) + 33.25 + 13.5 = 158 um of the 219.8 um width, not
counting any channel beside the two ingress tables, and the tallest macro (46.8 um)
leaves a band of about 53 um below it.

The logic band below the row runs west to east in the same order. The ingress sits
under the tables near the input pins, the writer and reader under the planes, the
window and predictor side by side in the east part, and the packer at the south-east
next to the output pins. The register port and both clock roots sit at the west edge.

The window, the predictor and the packer each get a soft region, found in the
netlist by instance path. The packer's region is a strip along the south edge under
the output-stream pins, as wide as those pins or the predictor, whichever is wider.
The predictor's region stands on that strip, under the gap table, because its
coefficients come from the gap table's entry registers in the pin strip to the
north. The window's region lies west of both and reaches up to the macro row, next
to the grid reader that fills it. Each region is sized at 50% density for its own
synthesized cells, because repair buffers, hold buffers and the clock tree add 15 to
25% later and would take a 60% region to 65 to 75%. The regions admit the flow's
buffers.

In the first layouts the window and the predictor shared one region that spanned
82% of the band's width. The predictor then spread along the whole width above the
window, its four multipliers over 170 um, and the worst setup paths of run eco-3
carried 40 um of coefficient wire and up to 80 um from a multiplier to its product
register. The packer, with no room left in the band, went into the plane channels
80 um north of its pins.

The detailed placer treats every region that has a group as a fence, so the flow
keeps the groups through global placement and releases them before legalization.
The regions stay in the database as a record. ``checks/floorplan.tcl`` holds their
arrangement and ``checks/utilization.tcl`` their density.

Pin placement
~~~~~~~~~~~~~

Both streams face the abutting interconnect stop of the radar, whose ports are
frozen, so their 141 pins sit on the south edge in the stop's order. The input
stream comes first from the west with bit 0 westmost, then the output stream, so the
74 input-stream pins take the western part of the edge near the ingress and the 67
output-stream pins the eastern part near the packer. The register port, clocks,
resets and scan take the 121 pins of the west edge. The north and east edges carry
no signal pins.

The flow places the south pins from ``flow/south_pin_order.txt``, and that file is
included here as it stands (west to east), so the document and the
layout cannot differ.

.. include:: ../flow/south_pin_order.txt
   :literal:

Power grid
~~~~~~~~~~

The grid has M1 rails along the standard-cell rows, straps on M5 and M6 over cells
and macros, and M8 and M9 straps that carry power only. The macros bring their
supplies out as M4 stripes, which the M5 straps pick up. The block's supply pins
(``VDD``, ``VSS``) are on M9. Signals use M1 to M7. M7 also carries narrow straps
(0.544 um every 21.6 um, under those of M8) that join M6 to M8, which leaves almost
all of its tracks to signals.

IR budget
~~~~~~~~~

The static drop on each rail is at most 3% of the supply. It is judged at the
typical corner (0.7 V), so each of ``VDD`` and ``VSS`` may drop 21 mV from the M9
pins to the farthest cell. In the chip this share adds to the drop of the chip's own
grid up to those pins.

The macro power for the IR run is the power that each macro's Liberty view already
gives (about 2.8 mW at 1 GHz), plus 2 mW per plane and 3 mW per table on top. The
planes and the cosine/sine table share the ``fakeram7_256x32`` master, and sign-off
adds macro power by master, so the limits give that master the table's 3 mW: a bound
that counts each of the six planes 1 mW high rather than the table 1 mW low. The
channel and gap tables get 3 mW each. The macros then count about 9 x 5.8 = 52 mW,
about 75 mA at 0.7 V, before the logic's own power from the workload run; at 2 mW
per plane they would count 6 mW less.

Clock structure
~~~~~~~~~~~~~~~

The ``core_clk`` root is at the west edge, and the tree runs a trunk east along the
middle of the logic band with branches north toward the macros and south toward the
port registers. The SRAM clock pins join the register tree after it is built, at the
tree node nearest each macro, so that the macros take the latency of the registers
around them and do not pull the tree's balance. Insertion delay stays below 300 ps
and skew among the registers on port paths below 30 ps at SS. The ``cfg_clk`` tree
is small and stays near the register port at the west edge.

The tree's buffers and clock gates are SLVT cells. With LVT buffers and RVT gates
the mean insertion at SS was 338 ps (run cts-2): the 122 um trunk, three levels
above the clock gates and up to three below them. SLVT takes about 15% off each
stage for a few hundred cells of the SLVT allowance. The stream port registers are
mostly ungated and so arrive ahead of the mean, which the gated window and predictor
registers pull up. After the tree is built, the port registers of each leaf net that
arrive more than 20 ps early get a tree buffer of their own, about 20 ps later,
before timing repair. Port registers more than 16 ps late move one buffer up the
tree, onto a copy of the buffer above their leaf buffer that takes at most twelve
nearby registers. Each copy loads the net above, so the step is repeated on the new
estimate, up to three passes, for the registers still on the tree's own leaves; a
register on a copy is not moved again. ``checks/clock_tree.tcl`` measures both
figures on the final database with sign-off's extracted parasitics.

Budgets
-------

The core clock stage at SS is 1000 ps less 30 ps of uncertainty, 970 ps. The 5%
derate leaves 924 ps of nominal delay, and a register's clock-to-output (about
75 ps, RVT at SS) and setup (about 15 ps) leave about 830 ps of logic and wire after
a flop. SRAM arcs carry 10% instead of 5%, because every macro has a single typical
Liberty view. Figures that rest on these views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Budget
     - Figure
   * - register to register at SS
     - 970 ps after uncertainty, about 830 ps of logic and wire after derate and
       the flops' own delays
   * - SRAM read
     - 218 ps clock to output, 240 ps with the 10% derate. Every read is registered
       before use, which leaves about 680 ps for the wire to that register.
   * - SRAM inputs
     - 50 ps setup and hold at every corner, 55 ps with derate, which leaves about
       800 ps from a register to a macro input.
   * - stream inputs
     - 380 ps outside, leaving 1000 - 380 - 30 = 590 ps to a flop at the south edge
   * - stream outputs
     - 420 ps outside, leaving 550 ps from a flop at the south edge, clock to output
       included
   * - register port
     - 2.0 ns outside in each direction on the 4 ns ``cfg_clk``, leaving 1,880 ps
       after its 120 ps uncertainty
   * - hold
     - 8 ps uncertainty at SS and FF
   * - clock
     - insertion below 300 ps, port-register skew below 30 ps at SS
   * - SLVT
     - at most 25% of cells
   * - IR drop
     - 3% of the supply on each rail
   * - predictor loop
     - four cycles from tap read to window write
   * - throughput
     - 256 cycles per cell

Repair margins
~~~~~~~~~~~~~~

Each stage repairs setup to a margin above zero, because the slack that it sees
from its own wire estimates moves by the time sign-off extracts the routed layout.
The margins are the largest such moves measured so far, plus about 5 ps, since only
two full runs give data.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Measured move to the next judged figure
     - Setup margin
   * - clock tree
     - +5.1 ps (cts-1) to -0.5 ps (final-1), and +5.0 ps (cts-2) to -3.5 ps
       (final-2): up to 8.5 ps
     - 15 ps
   * - global route
     - +2.7 ps (groute-1) to -0.5 ps (final-1), and +4.4 ps (groute-2) to -3.5 ps
       (final-2): up to 7.9 ps
     - 15 ps
   * - post-route ECO
     - +5.0 ps in its own session to -0.48 ps at sign-off (eco-3), because the
       nets that it adds carry no extracted parasitics: 5.5 ps
     - 10 ps

The placement stage keeps 10 ps, since the clock tree stage repairs again with
propagated clocks.

The clock tree stage places the port registers against the 30 ps skew budget from
its own estimate (placement parasitics, clock wires on M5), and the arrivals move
again once the tree is routed and extracted. The limits of its early and late steps
are the budget less the largest move measured per register from that estimate to
sign-off's extraction (``runs/port_register_offsets.tcl`` and
``runs/port_register_drift.py`` on the clock tree and ECO databases of eco-5 and
eco-6), less about 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Port registers
     - Measured move, estimate to extraction
     - Limit at the clock tree stage
   * - on the tree's own leaves and delay buffers, late side
     - -2.4 to +8.1 ps (eco-6), -1.2 to +8.6 ps (eco-5); the largest on two leaves of
       the ungated trunk-register tree
     - +16 ps
   * - on copies of the late step
     - -5.0 to +0.8 ps (eco-6), -4.4 to +1.5 ps (eco-5)
     - +23.5 ps (reported, not moved again)
   * - early side, all
     - at most 5.0 ps toward the early side
     - -20 ps

The late step's copies load the net that feeds their parent, and with it that net's
driver, a clock gate or a tree buffer. After each pass the stage sizes every such
driver within its family (``ICGx4`` to ``ICGx8DC``, ``BUFx12`` to ``BUFx24``, at the
tree's Vt) to the weakest master at which the registers on its copies meet the copy
limit and no port register lies below the early limit, measured on its estimate for
each size. After the late step it stops with an error when a port register lies
outside one of the three limits. On eco-10 (release 1.4) one pass moved 65 output
packer registers onto six copies under one clock gate, which went from ``ICGx4`` to
``ICGx5p33DC``. The stage ended with the port registers from -19.5 to +20.6 ps of its
mean (copies +20.6 ps, leaves +15.1 ps), and the routed ones lay from -19.1 to
+17.7 ps (runs/release_1_4.rst).

Builds after eco-6 moved some registers further than the limits assume. On eco-7 the
copies that hang on the trunk-register root net moved by -10.8 to +12.4 ps
(runs/backend_fifth.rst). The two latest builds, measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Build
     - On copies of the late step
     - On the tree's own leaves and delay buffers
   * - eco-9
     - -6.3 to -2.2 ps
     - -11.1 to +4.1 ps, the -11.1 ps on three registers of a trunk-register leaf at +8.2 ps
   * - eco-10
     - -3.5 to -2.1 ps
     - -12.6 to +2.5 ps, the -12.6 ps on the same three registers, at +8.4 ps

No register that moved further than assumed lay near a limit. The limits have not been
derived again from these moves, so the routed figure of ``checks/clock_tree.tcl`` is the
one judged.

The ECO times its result on its own extraction after the route, one corner a
session, and starts another round from it while setup or hold misses (at most three
rounds).

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not eat into them, while the 30 ps skew limit does. The stream
ports go straight to or from flops at the south edge. The SLVT cap matters most in
the south band, where the macros' traffic, both streams and the window crowd one
region, so SLVT cells are kept for the paths that need them.

Verification
------------

The specification and a bit-exact reference model in Python come before the RTL.
The model follows the rules above, has its own tests in
``tests/model/test_model.py``, and writes every test case into ``tests/cases/``.
The self-checking testbench ``tb/fansipan_vaa_tb.sv`` is written from this
specification by someone other than the RTL's author. It loads the tables through
the register port, sends the case's input beats and compares every output beat with
the model's.

A case folder holds ``$readmemh`` files with one word a line. ``meta.hex`` gives the
number of input beats, expected output beats, cells and the gap count to program.
``chan.hex``, ``cossin.hex`` and ``gap.hex`` hold the table contents. ``in.hex``
holds one input beat a line (``tdata`` in bits 63:0, ``tuser`` in 70:64, ``tlast`` in
72). ``cells.hex`` describes each cell of the stimulus (first beat, beat count, and
whether it is normal, short, long, cut by a core reset, or the fragment after one).
``out.hex`` holds the expected output beats (``tdata`` in bits 63:0, ``tlast`` in
64).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Testbench run
     - What it covers
   * - ``+test=workload``
     - Ten back-to-back cells with a realistic channel layout and about 50 gaps.
       It measures the cycles per cell and gives the activity for power.
   * - ``+test=backpressure +seed=1``
     - The gap patterns (consecutive gaps, a gap four positions after another, taps
       of distance 1, 2 and 3 on other gaps, taps before position 0, distances 0
       and 127, an out-of-order entry) under random ``m_axis_tready`` and random
       input gaps.
   * - ``+test=backpressure +seed=2``
     - The workload cells under random ``m_axis_tready`` and random input gaps.
   * - ``+test=doppler``
     - Bins 0, 1, 63, 64 and 127, with bin 127 checked to act as bin -1.
   * - ``+test=gaps64``
     - 64 listed gaps and further empty positions that are not listed.
   * - ``+test=malformed``
     - A short cell (``s_axis_tlast`` on beat 40) and a long one (on beat 100)
       between normal cells, with their status bits.
   * - ``+test=saturation``
     - Saturation in rotation, gain, plane sum and prediction.
   * - ``+test=saturated``
     - ``STATUS.SATURATED`` from the ``saturated_*`` cases: a clip only in a
       discarded first cell, the same clip in a first cell of 96 beats, and clips
       only in plane-3 channels. A core reset acting 1 to 12 ``core_clk`` edges
       before the output beat of a clipped prediction, timed from a pass without
       reset, must leave the bit clear.
   * - ``+test=core_reset``
     - ``core_rst_n`` in mid-cell (the cut cell and its fragment), during each
       phase of a register write and read, and an access in the first cycle after
       it ends.
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` at its minimum width in mid-traffic and during each phase of
       an access, and an access in the first cycle after it ends. Then the fall of
       ``cfg_rst_n`` swept in steps of 125 ps across the cycles before a read's
       acknowledge, at four phases of ``cfg_clk`` against ``core_clk``: an
       acknowledge at the 1st edge after the fall must carry the read value, and
       ``cfg_rdata`` may show only its last value or the read value until the 3rd
       edge clears it.
   * - ``+test=registers``
     - Every register and table word, staging interleaved with commits,
       write-1-to-clear against events, unmapped addresses, table access while
       busy, back-to-back reads whose values differ, ``GAP_COUNT`` writes above
       64 (0x100 included), and the reset bypass of ``test_mode``.
   * - ``+test=enable``
     - Disable in mid-cell, re-enable while stopping, and ``CONTROL`` writes during
       clearing.

In every run the testbench asserts that no transfer completes on a port from the
edge at which its domain's synchronized reset is asserted. The test cases use only
tap distances 0, 1 to 47 and 127, so their results are the same for every
``WINDOW_COLUMNS`` from 12 to 24.

Below the top level, three unit testbenches in ``tests/unit/`` (``make unit``) drive
the read side, the write side and the register port on their own. They check every
plane sum, tap read, prediction and output beat, the framing of short, long and
fragment cells, plane code 3 and the clear, and the handshake at two clock offsets
with resets of each domain during accesses.

Our own checks in ``checks/`` cover what the sign-off command does not measure. Each
prints one line per item and fails on any failed item or on an input that it cannot
read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - ``floorplan.tcl``
     - Outline and starting utilization, macro order, orientation and bank channels,
       the gap table strip, keep-outs, the arrangement of the unit regions and the
       share of each unit's cells inside its region, pin order and sides, scan flops,
       scan enables and chains, and the routing layers.
   * - ``utilization.tcl``
     - Utilization of the core, and the window, predictor and packer regions with
       their densities.
   * - ``slvt_share.tcl``
     - SLVT cells at most 25% of all cells.
   * - ``predictor_loop.tcl``
     - At most four register stages from a window slot read to a slot write, on the
       synthesized netlist and on the final one.
   * - ``flow_sanity.tcl``
     - The flow's assertions after global placement: every SDC object matches, no
       endpoint is unconstrained, the macros are legal and every supply pin is
       connected.
   * - ``scan_shift.tcl``
     - A shift simulation of the stitched netlist through every chain, once with the
       clocks in phase and once with ``core_clk`` delayed by 2.5 ns.
   * - ``reset_x.tcl``
     - A four-state simulation of the RTL and of the final netlist in which no
       control output is unknown after power-up with both resets asserted, and
       after each reset alone, in both orders.
   * - ``clock_tree.tcl``
     - Mean ``core_clk`` insertion below 300 ps and the stream port registers within
       30 ps of the mean arrival at SS, on the final database with sign-off's
       extracted parasitics.

The test command is ``make test``, which CI runs. It runs the model tests and the
check of the generated cases, the documents' check, the unit testbenches, the
testbench and mutants through the sign-off command, the flow through global
placement with ``flow_sanity.tcl``, the sign-off command's early run on that
database, and ``floorplan.tcl`` on the floorplan and the global placement.
