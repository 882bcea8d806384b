.. ------------------------------------------------------------------
.. spec.rst    choshi-TSYNC specification and physical plan
.. ------------------------------------------------------------------

==========================
choshi-TSYNC Specification
==========================

choshi-TSYNC is the time-tag clock synchronizer of the entanglement-distribution
receiver. It is a hard macro on IHP SG13G2 with a core clock of 115 MHz
(8.70 ns). The macro corrects the time tags of one remote link and keeps that
correction locked by correlating the remote tags with those of a local
reference. Four copies stand in a row on the chip, one per remote link, and
each copy abuts the next.


1 Overview
==========

1.1 Function
------------

A 55-bit tag bus enters on the west edge and leaves on the east edge four
clk_core cycles later. A tag is a valid bit, a 6-bit source ID and a 48-bit
time in picoseconds. At most one tag arrives per cycle, and the bus has no
back-pressure. A tag that matches the configured remote source leaves with
the integer part of a 64-bit offset added to its time. A source matches under
a 6-bit mask, so that one side can take an aligned block of detector
channels.

Tags that match the configured local and remote sources are also counted into
circular histograms of 2,048 or 256 bins. When a counting window closes, an
FFT engine cross-correlates the two histograms and a peak search finds the
lag. A tracking controller turns the lag into an update of offset and drift.
It starts with one 2,048-point acquisition and then tracks with repeated
256-point windows at finer bins. A register ring on its own clock configures
the macro and reads its status.

1.2 Units and data flow
-----------------------

The tag path runs along the tag band from the west pins to the east pins.
After its second stage it feeds the binner, which counts into one of two
binner SRAMs while the other is streamed into the FFT engine and then
cleared. The engine holds four sample SRAMs, the twiddle table SRAM, the
butterfly lanes and the crossbar between lanes and banks, and a sequencer runs
it. The peak search watches the last pass of each correlation and passes its
result to the tracking controller. The controller updates the offset
accumulator, which the tag path adds to remote tags, and selects the window
size that the binner counts. The register file holds configuration and status
on clk_core. The ring node on clk_ring forwards the ring and reaches the
register file through the only clock-domain crossing of the macro.

Table 1 lists the units. Each unit is one module in ``rtl/``, and kit cells
and SRAMs appear only inside the wrappers.

.. list-table:: Table 1. Units
   :header-rows: 1
   :widths: 18 22 12 48

   * - Unit
     - Module
     - Clock
     - Function
   * - Top
     - ``tsync``
     - both
     - instances, reset synchronizers ``u_core_reset`` and ``u_ring_reset``
   * - Tag path
     - ``tsync_tag_path``
     - clk_core
     - four register stages, remote correction
   * - Offset accumulator
     - ``tsync_offset``
     - clk_core
     - offset and drift registers, accumulation every cycle
   * - Binner
     - ``tsync_binner``
     - clk_core
     - source match, bin index, read-modify-write, ping-pong, drops, window timer
   * - FFT engine
     - ``tsync_fft``
     - clk_core
     - groups the units below with the sample banks and the twiddle table
   * - FFT sequencer
     - ``tsync_fft_ctrl``
     - clk_core
     - load, passes, separation, inverse, block exponent
   * - Bank crossbar
     - ``tsync_fft_xbar``
     - clk_core
     - bank hash, read and write crossbars
   * - Butterfly lane
     - ``tsync_fft_lane`` (x LANES)
     - clk_core
     - Booth multipliers, butterfly, separation, scaling, rounding
   * - Twiddle generator
     - ``tsync_twiddle``
     - clk_core
     - octant table read and symmetry
   * - Peak search
     - ``tsync_peak``
     - clk_core
     - largest real part, its index, sum of magnitudes, validity
   * - Tracking controller
     - ``tsync_track``
     - clk_core
     - acquisition, tracking, loss of lock, shift-gain loop, generations
   * - Register file
     - ``tsync_regs``
     - clk_core
     - configuration, status, write rules, core side of the crossing
   * - Ring node
     - ``tsync_ring``
     - clk_ring
     - forwarding, hop-count addressing, ring side of the crossing
   * - Wrappers
     - ``tsync_sram_1p_512x64``, ``tsync_sram_2p_512x32``,
       ``tsync_sram_1p_256x32``, ``tsync_clock_gate``, ``tsync_sync``,
       ``tsync_reset_sync``
     - both
     - SRAMs, clock gates, synchronizers

1.3 Size
--------

The macro holds seven SRAMs and was planned at about 31,000 standard cells.
The parameter ``LANES`` (1 or 2) sets the number of butterfly lanes, which
dominate the area. The first synthesis ran the same RTL and script at both
values on 2026-12-25, and Table 2 gives its results.

.. list-table:: Table 2. First synthesis
   :header-rows: 1
   :widths: 16 24 36 24

   * - LANES
     - Cells
     - Cells without buffers and ties
     - Cell area (um2)
   * - 2
     - 48,179
     - 38,054
     - 592,544
   * - 1
     - 32,389
     - 25,296
     - 417,692

One lane comes nearest the planned 31,000 cells, and the requirements accept
one lane when trial synthesis runs over. ``LANES`` is therefore 1. A
correlation then takes about twice the cycles of two lanes (section 6.8), and
the window minima and the drift rule follow from the one-lane figures
(sections 10.2 and 10.3).


2 Ports
=======

Table 3 lists the ports. Port delays and loads for verification are given in
Ports and Registers, section 1.

.. list-table:: Table 3. Ports
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
   * - ``clk_core``
     - in
     - 1
     - north
     - 8.70 ns
   * - ``clk_ring``
     - in
     - 1
     - north
     - 40 ns, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - north
     - asynchronous assert, synchronized release
   * - ``rst_ring_n``
     - in
     - 1
     - north
     - asynchronous assert, synchronized release
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in shift mode, 0 in functional mode
   * - ``tag_in_valid``, ``tag_in_source``, ``tag_in_time``
     - in
     - 1, 6, 48
     - west
     - clk_core, 3.5 ns input delay
   * - ``tag_out_valid``, ``tag_out_source``, ``tag_out_time``
     - out
     - 1, 6, 48
     - east
     - clk_core, 3.5 ns output delay
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - clk_ring, 18 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - east
     - clk_ring, 18 ns output delay
   * - ``scan_in``
     - in
     - 4
     - west
     - shift mode, clk_core, 3.5 ns input delay
   * - ``scan_out``
     - out
     - 4
     - east
     - shift mode, clk_core, 3.5 ns output delay

West and east pins that pair up (``tag_in_*`` with ``tag_out_*``,
``ring_in_*`` with ``ring_out_*``, ``scan_in`` with ``scan_out``) sit at
identical offsets on the same layer, so that the east edge of one copy abuts
the west edge of the next. The scan ports are declared in the RTL.
``scan_out`` is tied to 0 and ``scan_in`` is unread until scan insertion
stitches the chains.


3 Clocks, resets and test
=========================

3.1 Clocks
----------

Table 4 gives the clocks in the two modes.

.. list-table:: Table 4. Clocks
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - func
     - shift
     - Serves
   * - clk_core
     - 8.70 ns
     - 50 ns
     - every unit except the ring node
   * - clk_ring
     - 40 ns
     - 50 ns
     - the ring node and the ring ports

The two clocks are asynchronous. The only crossing between them lies between
the ring node and the register file (section 9.4). The request, the
acknowledge and the core reset cross through two-flop synchronizers
(``tsync_sync``), and address and data are held stable while the request is
up. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes.

3.2 Reset structure
-------------------

Each clock domain has its own reset pin. The reset asserts asynchronously and
is released through a two-flop reset synchronizer (``tsync_reset_sync``) in
its domain. The synchronized reset is held inactive while ``scan_en`` is 1. A
reset of one domain alone leaves the other domain running.

The registers that drive ``tag_out_valid`` and ``ring_out_*`` change only at a
clock edge during a reset, so a copy in reset does not present a torn tag or
ring byte to its east neighbour. No port accepts a transfer while the logic
behind it is in reset.

3.3 Core reset alone
--------------------

Cycles of clk_core are counted from the release of the core reset. Cycle n
starts at the rising edge E_n, and E_0 is the first edge that samples
``rst_core_n`` high. The synchronized core reset goes high after E_1, so cycle
1 is the first cycle out of reset. Absolute cycle numbers in this
specification count this way.

At the tag ports, stage 1 accepts no tag while the synchronized core reset is
asserted, and tags in stages 1 to 3 are lost. ``tag_out_valid`` falls at the
first rising edge of clk_core after ``rst_core_n`` falls, so clk_core must run
during the reset. It stays low until the first tag accepted after the release
reaches the east pins. That tag is the one on the west pins in cycle 1. Copies
east of a copy in core reset therefore see no tags for that time.

Inside the core, offset, drift, configuration and status return to their
reset values. The tracking controller returns to acquisition with generation
0, and a correlation in progress ends without a result. The SRAMs keep their
contents. The binner clears both of its banks after the release (section
5.5), the FFT banks are overwritten by the next load, and the twiddle table is
kept.

At the crossing, the ring node sees the core reset through its synchronizer.
It withdraws a request that is up and reports 0x03 for that packet, also when
the access was already done, as long as the reset is seen before the status
byte. A packet whose request point falls while the ring node sees the core in
reset is also answered with 0x03 and changes nothing. Packets keep passing
the node, and accesses to other copies are not affected. After the release
the core acts only on a request that it has seen rise from low, so a request
left from before the reset is not performed.

3.4 Ring reset alone
--------------------

At the ring ports, ``ring_out_valid`` falls at the first rising edge of
clk_ring after ``rst_ring_n`` falls, so a packet passing the node is cut.
After the release the node forwards and acts on nothing until it has sampled
``ring_in_valid`` low, so the tail of a cut packet is dropped rather than
taken for a header. The master receives a short packet or none.

At the crossing, the request falls at once. The address, data and write hold
registers have no reset and keep their values. The core therefore either
completes an access that it has already started, with its original data, or
does not perform it at all. No status is returned for such an access, because
its packet is cut. The node treats the crossing as busy until it has seen the
acknowledge low after the release.

The core domain keeps running. Tags flow, windows are counted and
correlations complete as before.

3.5 Both resets
---------------

When both resets are asserted, each domain behaves as described above. The
core reset still needs its full minimum length while clk_ring runs, because
the ring node must see it. After both releases the macro is in its power-up
state, except that the twiddle table keeps its contents.

3.6 Minimum reset lengths
-------------------------

Table 5 gives the minimum length of each reset. Both clocks must run during a
reset for these lengths to hold.

.. list-table:: Table 5. Minimum reset lengths
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum
     - Set by
   * - ``rst_core_n``
     - 160 ns (four clk_ring cycles)
     - the ring node must see the core reset and withdraw its request
   * - ``rst_ring_n``
     - 80 ns (two clk_ring cycles)
     - the core must see the request fall and lower its acknowledge

The core reset is seen on the ring side through a two-flop synchronizer on
clk_ring. The synchronized core reset asserts together with ``rst_core_n``.
The first synchronizer flop takes it at the next clk_ring edge, or one edge
later if the change falls too close to that edge. The second flop takes it
one edge after that, and the node withdraws its request and records 0x03 at
the following edge. Four clk_ring cycles (160 ns) cover this worst case. A
shorter reset could pass unseen by the ring node. A request that was up across
it would then never be acknowledged, because the core acts only on a request
that it has seen rise from low since its own reset, and the crossing would
stay busy.

The ring reset clears the request at once. The core sees the request fall
within three clk_core cycles and lowers its acknowledge one cycle later, at
most 4 x 8.70 = 34.8 ns after the request fell. A ring reset of two clk_ring
cycles (80 ns) outlasts that at any phase of the clocks, so the handshake is
at rest before the ring domain restarts. As a second guard the acknowledge
synchronizer of the node resets to 1, and the node treats the crossing as
busy until the low acknowledge has passed both of its flops.

3.7 Test
--------

Every flip-flop is a scan flip-flop. Four chains enter on ``scan_in[3:0]`` on
the west edge and leave on ``scan_out[3:0]`` on the east edge. They are
balanced and stitched by location. Each chain starts and ends on a clk_core
register of the balanced port branch (section 12.6), so that the chain hop
between abutted copies stays within one clock. A lockup latch sits wherever a
chain passes from the registers of one clock to those of the other, and no
chain ends on the first flop of a synchronizer.

Clock gates are the kit's ``sg13g2_slgcp_1`` inside ``tsync_clock_gate``, with
the test enable (SCE) driven by ``scan_en``, so every gated clock runs during
shift. Two clocks are gated. The FFT engine datapath (lanes, crossbar data
registers, twiddle capture and peak search) is clocked only while the engine
is busy. The capture registers at the binner SRAM pins are clocked only in the
cycle after a read. In shift mode ``scan_en`` is 1 and both clocks run at
50 ns (20 MHz).

A scan pattern must keep the reset pins high and load 1 into both flops of
each reset synchronizer, because a 0 in either flop asserts the synchronized
reset at or just after the capture edge. Integration Notes, section 5, gives
the full sequence.

The four chains hold 764, 765, 765 and 765 flops (3,059 in all), with two
lockup latches in each of three chains, as the scan report of the placed
database of run R14 (``4_place_scan.rpt``) gives.


4 Tag path and offset accumulator
=================================

4.1 Tag path
------------

Table 6 lists the four register stages of the tag path. A tag on the west pins
in cycle c, sampled at the rising edge that ends cycle c, is in stage 1 during
cycle c + 1, in stage 2 during cycle c + 2 and on the east pins during cycle
c + 4. The binner takes the tag from stage 2.

.. list-table:: Table 6. Tag path stages
   :header-rows: 1
   :widths: 10 26 64

   * - Stage
     - Placed
     - Function
   * - 1
     - at the west pins
     - captures the west pins, valid held at 0 while the core is in reset
   * - 2
     - next to the offset accumulator
     - adds the offset to a remote-source tag, feeds the binner
   * - 3
     - in the tag band
     - carries the tag across the width of the macro
   * - 4
     - at the east pins
     - drives ``tag_out_*``, valid cleared at a clock edge during reset

In stage 2 a valid tag that matches the remote source,
``((source ^ remote) & remote_mask) = 0``, gets the time
``(time + offset[63:16]) mod 2^48``. The offset, remote source and remote
mask used are the values that their registers hold in the cycle the tag is in
stage 1 (cycle c + 1). Dropping the 16 fraction bits floors the correction, so an offset of
-0.5 ps corrects by -1 ps. Other tags pass unchanged, and source and valid
are never changed. The data bits of stage 4 have no reset and are undefined
while ``tag_out_valid`` is 0.

4.2 Offset and drift
--------------------

The offset is a 64-bit two's complement register with 48 integer and 16
fraction bits of a picosecond (Q48.16). A negative offset therefore wraps like
a positive one. The drift is a 32-bit signed register in picoseconds per
clk_core cycle with 16 fraction bits (Q16.16). Its resolution of 2^-16 ps per
cycle is about 1.8 parts per 10^9.

Every clk_core cycle out of reset the accumulator computes the following,
where ``ring_write`` is true when the register file writes the offset or the
drift in that cycle.

::

    delta       = tracking update and not ring_write ? tracking delta : 0
    base        = ring offset write ? written offset : offset
    offset_next = base + delta + sext64(drift)
    drift_next  = ring drift write                          ? written drift
                : tracking drift write and not ring_write   ? tracking drift
                : drift

A ring write of offset or drift in the cycle of a tracking update wins, and
the whole tracking update, offset delta and drift alike, is dropped. The
update is stale in any case, because the ring write starts a new generation
(section 10.6). The drift step
still applies in the cycle of a ring offset write, so after a write of the
value V the offset holds V plus the drift. Both registers reset to 0. The
three-operand sum closes in one cycle (section 13.4).


5 Binner
========

5.1 Matching and bins
---------------------

A valid stage-2 tag matches the local source when
``((source ^ local) & local_mask) = 0`` and the remote source when
``((source ^ remote) & remote_mask) = 0``. It increments the local count of
its bin when it matches the local source and the remote count when it matches
the remote source. A tag that matches both increments both counts in one
read-modify-write. With masks of all ones, the reset value, a source matches
its own ID alone. With a mask of 0 every valid tag matches that side.

The bin is ``(time >> k) mod N``, so a bin spans 2^k ps. During acquisition
N is 2,048 and k is ``k_acq``. During tracking N is 256 and k is ``k_trk``.
Counts are 8 bits wide and saturate at 255.

5.2 Word layout
---------------

Table 7 gives the layout of a 64-bit binner word. Bin b lies in word b >> 2
as pair j = b mod 4. A 2,048-point window uses all 512 words and a 256-point
window uses words 0 to 63.

.. list-table:: Table 7. Binner word
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - 16j + 7 to 16j
     - local count of bin 4w + j
   * - 16j + 15 to 16j + 8
     - remote count of bin 4w + j

5.3 Rate and drops
------------------

Each matched tag costs one read-modify-write of its word. The read data is
captured at the SRAM pins, incremented in the next cycle and written back in
the cycle after. A read is issued in each cycle in which the FIFO held a tag
at the start of the cycle, no read was issued in the cycle before, and the
write of the read three cycles before does not fall. Reads therefore come at
most every second cycle, with the writes in the cycles between them. A read of
a word whose write is still pending takes the pending data instead of the SRAM
output, so consecutive tags into one word are all counted.

The binner sustains one matched tag every two cycles indefinitely. A
four-entry input FIFO absorbs bursts. A matched tag is dropped when four tags
wait and none leaves in its stage-2 cycle, and the drop is counted in the
8-bit saturating drop counter. Every matched tag in an open window is either
counted or dropped. A burst of B back-to-back matched tags into an idle binner
drops ``max(0, floor((B - 7) / 2))`` of them.

Masks that let more sources match raise the matched rate. A tag that matches
both sources is still one matched tag. The read and drop rules above fix the
drops for any pattern of tags, and Ports and Registers, section 6, gives the
fraction dropped at a steady rate above one matched tag every two cycles.

5.4 Windows
-----------

A window lasts 2^w clk_core cycles, with w = ``w_acq`` in acquisition and
``w_trk`` in tracking. The value of w is sampled when the window opens. A tag
belongs to the window during which it is in stage 2. Windows follow one
another without a gap, and when a window closes the banks swap. The closed
bank waits 16 cycles for the tags of its window to drain from the FIFO and the
read-modify-write pipeline. It is then offered to the FFT engine, streamed if
taken, and cleared with 512 writes.

Let Y be the last stage-2 cycle counted in a window. The window closes in
cycle Y + 1, the first stage-2 cycle that it does not count, and the
correlation figures of section 6.8 start there. ``window_close`` is pulsed in
cycle Y + 17 after the 16-cycle drain, and the load words follow from cycle
Y + 19.

The 512 clear writes start in cycle Y + 18 when the window is not taken, and
in cycle Y + 17 + n, the cycle before the last of its n load words, when it
is streamed. A window that waits for that bank counts from the stage-2 cycle
after the last clear write (Y + 530 or Y + 529 + n).

If the engine is disabled or busy when the window is offered, the bank is
cleared without streaming. The 8-bit saturating skipped-window counter then
increments. Each window carries its N, its k and its 8-bit generation to the
engine.

The window minima of section 10.3 make sure that the closed bank is streamed
and cleared, and its correlation finished, before the next window closes.

5.5 Clear after reset
---------------------

The binner SRAMs power up with random contents, and a reset does not change
them. After the core reset is released, the binner clears both banks in
parallel with 512 writes each, in cycles 1 to 512. The status bit ``ready`` is
1 from cycle 513, and the first window opens there. Its first counted stage-2
cycle is 513, which is the stage-2 cycle of a tag on the west pins in cycle
511.

With windows back to back, window i (from 0) counts the stage-2 cycles
``513 + i 2^w`` to ``513 + (i + 1) 2^w - 1`` for as long as no new generation
starts.

5.6 New generations
-------------------

A new generation (section 10.6) abandons the window in flight. Its counts are
discarded, its bank is cleared, and the FIFO and the read-modify-write
pipeline are flushed. A bank that is waiting for the engine or being streamed
is cleared as well. The next window opens at once in a clear bank, with the
N, k and w of the current mode. If neither bank is clear, the window opens as
soon as one is. Tags that are in stage 2 while no window is open are neither
counted nor dropped.

Let the new-generation pulse be in cycle X. The stage-2 tag of cycle X is not
counted. If a bank is clear during cycle X, the first counted stage-2 cycle of
the new window is X + 1, and the window takes the mode, N, k, w and generation
shown in cycle X. Otherwise the window opens in the cycle after a bank
finishes its clear. That is X + 513 when both clears start in cycle X + 1,
which is the case while the closed bank is still draining, waiting for the
engine or streaming. A bank that is already clearing in cycle X goes on, and
the window opens when it finishes. A pulse in cycle X = Y + 1 abandons the
window that opens in X, although its bank is clear, so both banks are cleared
and the next window counts from X + 513.

5.7 Load interface
------------------

When a closed bank has drained, the binner pulses ``window_close`` with
``window_small`` (1 for 256 points), ``window_k`` and ``window_generation``.
The engine answers with ``window_taken`` in the same cycle. It takes the
window only when it is enabled and idle and no abort is pending. A taken
window is then streamed in address order, 64 or 512 words, one word per cycle
on ``load_valid``, ``load_address`` and ``load_data`` from two cycles after
``window_close``. A window that is not taken is cleared without streaming.


6 FFT engine
============

6.1 Samples and banks
---------------------

Samples are complex, with 16-bit signed real and imaginary parts. A word of
an FFT bank holds one sample, the real part in bits 15 to 0 and the imaginary
part in bits 31 to 16. The load forms ``z[n] = 32 local[n] + j 32 remote[n]``.
Each 8-bit count is placed at bits 12 to 5 of its 16-bit component, which is
the count shifted left by 5, so that sparse windows keep their precision
through the passes. Word w of the binner bank gives positions 4w to 4w + 3.

Position n lies in bank h(n) at word n >> 2. The 2-bit hash h(n) is the XOR of
the columns of Table 8 over the set bits of n.

.. list-table:: Table 8. Bank hash columns
   :header-rows: 1
   :widths: 40 30 30

   * - Bit of n
     - h[1]
     - h[0]
   * - 0
     - 0
     - 1
   * - 1, 4, 7, 10
     - 1
     - 0
   * - 2, 5, 8
     - 0
     - 1
   * - 3, 6, 9
     - 1
     - 1

Any two adjacent columns are distinct and nonzero. Four positions that differ
only in two adjacent bits of n therefore lie in four different banks, which
serves the load (bits 0 and 1) and the two butterflies of a cycle at two
lanes (section 6.7). The columns of any run of bits that starts at bit 0 XOR
to a nonzero value. The positions of Z[k] and Z[N - k] after the forward
transform differ in such a run, so the separation pass reads them from two
different banks. Each bank sees at most one read on port A and one write on
port B per cycle.

6.2 Twiddle table and octant symmetry
-------------------------------------

The twiddle factor is ``W^m = cos(2 pi m / 2048) - j sin(2 pi m / 2048)``
with m from 0 to 1023 in table units. A 2,048-point transform uses m directly,
and a 256-point transform uses m = 8 m', where m' is the index in its own
units.

The 256x32 table holds entries m = 1 to 255. Entry m holds sin[m] in bits 31
to 16 and cos[m] in bits 15 to 0, with
``cos[m] = min(round(32768 cos(2 pi m / 2048)), 32767)`` and sin[m] formed the
same way. Rounding is to the nearest integer with ties to even. Entry 0 is not
used. The table is loaded over the ring while the engine is disabled (section
10.1) and is not cleared by a reset.

Table 9 gives the pair (c, s) used for each m.

.. list-table:: Table 9. Twiddle pairs by octant
   :header-rows: 1
   :widths: 24 38 38

   * - m
     - c
     - s
   * - 0
     - 32768, product is d << 15
     - 0
   * - 1 to 255
     - cos[m]
     - sin[m]
   * - 256
     - 23170
     - 23170
   * - 257 to 511
     - sin[512 - m]
     - cos[512 - m]
   * - 512
     - 0
     - 32768, product is (di, -dr) << 15
   * - 513 to 767
     - -sin[m - 512]
     - cos[m - 512]
   * - 768
     - -23170
     - 23170
   * - 769 to 1023
     - -cos[1024 - m]
     - sin[1024 - m]

The product of a sample d with W^m is ``(dr c + di s) + j (di c - dr s)``,
kept at full precision in Q15. The angles 0 and pi/2 need the value 1.0, for
which Q1.15 has no code. They are fed to the multiplier as the exact
constants (32768, 0) and (0, 32768) on its 17-bit operand, which gives the
same result as a bypass. The angle pi/4 is the constant 23170, because the
table stops at m = 255.

6.3 Block floating point and rounding
-------------------------------------

``RHE(v, n)`` is v / 2^n rounded to the nearest integer with ties to even, and
``RHE(v, 0) = v``. Each pass scales its results by 2^-s. The shift s is chosen
from M, the largest magnitude of any real or imaginary part that the previous
pass wrote. For the first forward pass M is taken over the loaded samples, and
for the first inverse pass over the writes of the separation pass. Table 10
gives the choice.

.. list-table:: Table 10. Block shift
   :header-rows: 1
   :widths: 60 40

   * - M
     - s
   * - below 2^13
     - 0
   * - from 2^13 to below 2^14
     - 1
   * - 2^14 and above
     - 2

One radix-2 butterfly can grow a component by up to 2 sqrt(2). With these
thresholds all results of a pass stay below 2^15 in magnitude, and the block
cannot overflow. A loaded component is at most 255 << 5 = 8,160, which is
below 2^13, so the first forward pass always has s = 0.

6.4 Forward transform
---------------------

The forward transform is decimation in frequency, with natural order in and
bit-reversed order out. Its passes have the spans h = N/2, N/4, and so on down
to 1. For each position i whose bit log2(h) is 0, the twiddle index is
``m = (i mod h) N / (2h)`` in units of 2 pi / N, times 2048 / N in table
units. With a = x[i] and b = x[i + h] the pass writes the following.

::

    x[i]     = RHE(a + b, s)                 real and imaginary parts apart
    x[i + h] = RHE((a - b) W^m, 15 + s)      one rounding of the full product

After the last pass Z[k] lies at position bitrev(k).

6.5 Separation pass
-------------------

The forward result holds the spectra of the local and remote histograms as
one complex sequence. The separation pass splits them and writes the
conjugate of local times conjugate remote in place.

Let M' be the largest magnitude of any component that the last forward pass
wrote, at every position except position 0. The normalization shift u is 0
when M' is 0 and otherwise ``14 - floor(log2 M')``, clamped to at least 0, so
that M' << u lies in [2^14, 2^15).

The mean level is ``Re(x[0]) Im(x[0])``, a 32-bit signed product of the
unshifted values that is reported with the result. Position 0 is then written
0 + j0. For k = 1 to N/2, with a = x[bitrev(k)] << u and
b = x[bitrev(N - k)] << u, the pass writes the following.

::

    Sl = a + conj(b) = (ar + br, ai - bi)
    Sr = a - conj(b) = (ar - br, ai + bi)
    Qr = Slr Srr + Sli Sri
    Qi = Sli Srr - Slr Sri
    x[bitrev(k)]     = (RHE(-Qi, 19), RHE(-Qr, 19))
    x[bitrev(N - k)] = (RHE(-Qi, 19), RHE(+Qr, 19))    not for k = N/2

This is conj(P) 2^-17 with ``P = Xl conj(Xr)``, ``Xl = Sl / 2`` and
``Xr = Sr / (2j)``. The components of Sl and Sr are 17-bit signed values below
2^16, so Q stays below 2^33 and every written component stays below 2^14.

Position 0 holds the product of the two total counts. That term is far larger
than any other product, and because one scaling serves the whole block it
would push the products that carry the correlation peak into the rounding.
Writing 0 at position 0 removes the mean from the correlation. The mean level
is reported separately, and u is taken from the magnitudes outside position 0
so that the remaining products use the full 16-bit range. When one histogram
is empty, the half of the spectrum that would carry it holds only the rounding
residue of the other half's twiddle products, and u raises that residue to the
size of a real correlation. The mean level is then 0, which section 7 uses to
rule the result invalid.

The pass handles one pair per cycle (two reads and two writes), at one lane
and at two. With two lanes the lanes take alternate cycles. The terms k = 0
and k = N/2 each touch one position and share one slot, the last of the
pass, in which the mean level is also formed. The pass therefore takes
N/2 + 8 cycles (section 6.7).

6.6 Inverse transform and exponent
----------------------------------

The inverse transform is decimation in time, with bit-reversed order in and
natural order out. Its passes have the spans h = 1, 2, and so on up to N/2,
with the same twiddle index as the forward transform. With a = x[i] and
b = x[i + h] the pass writes the following.

::

    t        = b W^m                         full product in Q15
    x[i]     = RHE((a << 15) + t, 15 + s)
    x[i + h] = RHE((a << 15) - t, 15 + s)

The real part at natural index n is the circular cross-correlation of the
local and remote histograms at lag n, with its mean removed. A remote tag
stream that arrives d bins after the local one gives its peak at
n = -d mod N. The imaginary part is not used.

Let F and I be the sums of s over the forward and inverse passes. The result
carries the exponent ``E = F - u + I`` as an 8-bit signed value. E is a status
figure and not the full scale of the result. Ignoring rounding, and with the
load shift of section 6.1, the correlation of the counts at lag n less its
mean is ``Re(x[n]) 2^(2(F - u) + 7 + I - log2 N)``, and the reported mean level
is the product of the two total counts times 2^(10 - 2F).

6.7 Lanes and schedule
----------------------

Each lane does one radix-2 butterfly per cycle in either form. In a pass of
span 2^i the two lanes take butterflies whose positions differ in bit i + 1,
which share one twiddle. In the pass of span N/2 they take positions that
differ in bit i - 1, whose twiddles differ by the factor -j. With LANES = 1,
as built, one lane does every butterfly, so a transform pass issues N/2
butterflies.

Each lane holds four radix-4 Booth multipliers on 17x17 operands. The
separation pass needs the full 17x17 product, and the butterfly passes use a
17-bit twiddle operand so that the constants of section 6.2 fit. The path
from the sequencer to the banks and back is pipelined for 8.70 ns at the slow
corner in the ten stages of Table 11.

.. list-table:: Table 11. Engine pipeline
   :header-rows: 1
   :widths: 10 34 56

   * - Stage
     - Name
     - Work
   * - 1
     - issue
     - the sequencer forms the positions and the twiddle index
   * - 2
     - bank address
     - bank hash and read crossbar select, registered at the SRAM pins
   * - 3
     - SRAM read
     - access of the sample banks
   * - 4
     - capture
     - read data into a register at the macro pins, with no logic in front
   * - 5
     - read crossbar
     - bank data to the lane operands
   * - 6
     - sum and operands
     - sum and difference (forward form), separation sums, operand select
   * - 7
     - partial products
     - Booth partial products compressed to carry-save form
   * - 8
     - product
     - final addition of the products of each component
   * - 9
     - output
     - output sum or difference (inverse form), scaling, round half to even
   * - 10
     - write crossbar
     - results to the bank write ports, registered at the SRAM pins

A pass reads what the previous pass wrote. The next pass issues while the
last operation of a pass is in stage 10, because that write lands one cycle
before the first new read. A pass of B issue cycles therefore takes B + L
cycles with L = 8.

6.8 Cycle budget
----------------

Table 12 gives the cycles of one correlation, from the cycle its window closes
(Y + 1 in section 5.4) to the first cycle the tag path applies the resulting
offset. The load moves one binner word per cycle. A transform pass issues
N / (2 LANES) butterflies and a separation pass N/2 pairs, and each pass adds
L = 8 cycles (section 6.7). The fixed rows are the binner drain, the two
cycles from ``window_close`` to the first load word, the four cycles from the
last write of the last pass through the peak search to ``result_valid``, and
the five cycles of the tracking update (section 8).

.. list-table:: Table 12. Cycles from window close to offset update
   :header-rows: 1
   :widths: 24 28 12 12 12 12

   * - Step
     - Cycles
     - 2,048, one lane
     - 256, one lane
     - 2,048, two lanes
     - 256, two lanes
   * - Drain
     - 16
     - 16
     - 16
     - 16
     - 16
   * - Load start
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Load
     - N / 4
     - 512
     - 64
     - 512
     - 64
   * - Forward
     - log2(N) (N / (2 LANES) + 8)
     - 11,352
     - 1,088
     - 5,720
     - 576
   * - Separation
     - N / 2 + 8
     - 1,032
     - 136
     - 1,032
     - 136
   * - Inverse
     - log2(N) (N / (2 LANES) + 8)
     - 11,352
     - 1,088
     - 5,720
     - 576
   * - Peak search and result
     - 4
     - 4
     - 4
     - 4
     - 4
   * - Tracking update
     - 5
     - 5
     - 5
     - 5
     - 5
   * - Total
     -
     - 24,275
     - 2,403
     - 13,011
     - 1,379
   * - Target
     -
     - 30,000
     - 4,000
     - 15,000
     - 2,000

The engine's own latency, from ``window_close`` to ``result_valid``, is the
total less the drain and the tracking update. Table 13 gives it as measured
in a simulation of the engine alone, which agrees with Table 12.

.. list-table:: Table 13. Engine latency from window_close to result_valid
   :header-rows: 1
   :widths: 40 30 30

   * - LANES
     - 2,048 points
     - 256 points
   * - 1
     - 24,254
     - 2,382
   * - 2
     - 12,990
     - 1,358

The workload run of the testbench measured ``acquire_cycles`` 24,275 and
``track_cycles`` 2,403 at one lane on 2026-12-25, exactly the totals of
Table 12, with ``binner_drops`` 0. Scaled to two lanes as the targets are
stated, these are 12,138 and 1,202 cycles against 15,000 and 2,000, which
leaves 2,862 cycles (19%) at 2,048 points and 798 cycles (40%) at 256
points. The two-lane totals of Table 12 leave 1,989 cycles (13%) and 621
cycles (31%).

7 Peak search and validity
==========================

The peak search watches the writes of the last inverse pass. It keeps the
largest real part (signed) and its natural-order index, with the lowest index
winning a tie. It also forms ``sum_abs``, the sum of the magnitudes of the
real parts over all N positions, as a 27-bit unsigned value.

A result is valid when ``peak > 0``, ``peak N > sum_abs << valid_shift``, both
in exact integers, and the mean level of section 6.5 is not 0. A valid peak
thus exceeds 2^valid_shift times the mean magnitude of the correlation, which
is eight times at the reset value of 3. The mean level is 0 when either
histogram is empty, and also when one total is so small against the other
that its scaled value at position 0 rounds to 0 in the forward passes (one
local tag against ten remote tags in every bin of a 2,048-point window, for
example).
The correlation of such a window carries no usable peak, so no window with an
empty histogram moves the offset or the drift or changes the mode, and in
tracking each such result counts towards the loss count.

Table 14 lists the result that the engine passes to the tracking controller
with a one-cycle ``result_valid`` pulse.

.. list-table:: Table 14. Correlation result
   :header-rows: 1
   :widths: 26 14 60

   * - Field
     - Bits
     - Content
   * - index
     - 11
     - natural-order index of the peak
   * - level
     - 16, signed
     - real part at the peak
   * - exponent
     - 8, signed
     - E of section 6.6
   * - sum
     - 27
     - sum_abs
   * - mean
     - 32, signed
     - mean level of section 6.5
   * - peak_valid
     - 1
     - validity of the result
   * - small, k, generation
     - 1, 5, 8
     - those of the window

The engine takes no window while its enable bit is 0. Clearing the enable bit
aborts a correlation in progress without a result, and so does a new
generation. The engine datapath clock is gated off while the engine is idle.


8 Tracking controller
=====================

The controller holds the mode, an 8-bit generation number and a count of
invalid results. It starts in acquisition with generation 0.

A result is accepted only if its generation equals the current generation. A
result that arrives in the cycle in which a register-file generation event
acts (section 10.6) is discarded as well. A discarded result changes nothing.
An accepted result, valid or not, is copied to the PEAK, LEVEL, MEAN and SUM
registers.

For an accepted result from a window of N points and bin exponent k, the
signed lag p is the index if the index is below N/2, and the index minus N
otherwise. The error is ``e = sext64(p) << (k + 16)``, which is p 2^k ps in
Q48.16. Table 15 gives the action.

.. list-table:: Table 15. Tracking actions
   :header-rows: 1
   :widths: 16 12 72

   * - Mode
     - Peak
     - Action
   * - acquisition
     - valid
     - offset += e, mode becomes tracking, new generation
   * - acquisition
     - invalid
     - no change
   * - tracking
     - valid
     - offset += e >>> g_off, drift = sat32(drift + (e >>> (g_drift + w_trk))),
       invalid count = 0
   * - tracking
     - invalid
     - invalid count + 1, and when the count reaches or passes the loss count
       mode becomes acquisition with a new generation and the count returns
       to 0

The shift ``>>>`` is arithmetic and rounds toward minus infinity. ``sat32``
limits the drift to the 32-bit signed range. The drift shift adds ``w_trk``
because the error has built up over one window of 2^w_trk cycles. The
status bit ``locked`` is 1 in tracking while the last accepted result was
valid.

The invalid count returns to 0 on a valid result, on each mode change and on
a restart. Other generation events and a dropped update leave it unchanged.

The update passes a four-stage pipeline in the controller. With
``result_valid`` in cycle R, the offset and drift registers hold the new
values from cycle R + 5, and ``offset(R + 5) = offset(R + 4) + update +
drift(R + 4)``. The first tag corrected with the new offset is the one on the
west pins in cycle R + 4, which leaves on the east pins in cycle R + 8. On a
mode change the new-generation pulse, STATUS.tracking and the generation
change in cycle R + 5, so the next window counts from stage-2 cycle R + 6,
and every tag in it is already corrected. For a window whose last stage-2
cycle is Y, the offset thus holds the update from cycle Y + 17 + T + 5, where
T is the engine latency of Table 13.

A tracking update reaches the offset while the next window is already being
counted, so the loop acts with one window of delay. The gain shifts
``g_off`` and ``g_drift`` must allow for that delay. Their reset values are an
offset gain shift of 2 and a drift gain shift of 10. With shifts of 1 and 4,
the values first planned, the drift step overshot on a residual of 31 bins
right after acquisition, and the reference model lost lock. An update that is
still in the controller's pipeline when a new generation starts is dropped.
The results whose updates a register-file generation event drops are given in
section 10.6.


9 Register ring
===============

9.1 Framing and hop count
-------------------------

The ring carries 8-bit data with a valid bit on clk_ring, west in and east
out. Each node registers the ring once, so a byte takes one clk_ring cycle
from ``ring_in`` to ``ring_out``. A packet is a run of 15 consecutive valid
cycles, and packets are separated by at least one idle cycle.

Because the copies are identical, a packet is addressed by the hop count in
its byte 0. Each node forwards byte 0 decremented by one (mod 256) and the
other bytes unchanged, except the bytes that an acting node writes. The node
that receives a hop count of 0 acts on the packet. Copy h, counted from the
master's side from 0, therefore acts on a packet sent with hop count h.

After its own reset a node forwards and acts on nothing until it has sampled
``ring_in_valid`` low, so it does not take the tail of a packet for a header.

9.2 Packets
-----------

Table 16 gives the read packet and Table 17 the write packet. Data is little
endian (D0 is bits 7 to 0). The command byte holds 1 in bit 7 for a write and
0 for a read, and the register address in bits 6 to 0.

.. list-table:: Table 16. Read packet
   :header-rows: 1
   :widths: 14 40 46

   * - Byte
     - Sent by the master
     - Written by the acting node
   * - 0
     - hop count
     - decremented like every node
   * - 1
     - command
     -
   * - 2 to 9
     - room, 0x00
     -
   * - 10
     - status, 0x00
     - status code
   * - 11 to 14
     - 0x00
     - D0 to D3 of the read data, 0x00 unless the status is 0x01

.. list-table:: Table 17. Write packet
   :header-rows: 1
   :widths: 14 40 46

   * - Byte
     - Sent by the master
     - Written by the acting node
   * - 0
     - hop count
     - decremented like every node
   * - 1
     - command
     -
   * - 2 to 5
     - D0 to D3 of the write data
     -
   * - 6 to 13
     - room, 0x00
     -
   * - 14
     - status, 0x00
     - status code

9.3 Status codes
----------------

Table 18 lists the status codes.

.. list-table:: Table 18. Status codes
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 0x00
     - no node acted, as sent by the master
   * - 0x01
     - done
   * - 0x02
     - refused by the register file, nothing changed
   * - 0x03
     - the core was in reset at the request point, or a core reset overlapped
       the access
   * - 0x04
     - busy, the crossing was not idle when the packet needed it, or no result
       arrived before the status byte (only with clk_core stopped or far too
       slow, and the access can then still be performed, Ports and Registers,
       Table 4)

The register file refuses an unknown address, a read of a write-only
register, a write of a read-only register and a write that breaks a rule of
section 10.2. The data bytes of a read are 0x00 unless the status is 0x01,
and ``ring_out_data`` is 0x00 between packets.

9.4 Crossing
------------

The crossing is a four-phase request and acknowledge. The ring side loads its
address, data and write hold registers only while the crossing is idle, and
these registers have no reset. It raises the request at the clk_ring edge that
captures the command byte of a read or the last data byte (D3) of a write.
This edge is the request point R0 of the packet, and R1, R2 and so on are the
clk_ring edges after it. A write is started only if the crossing was idle at
its command byte and still is at R0, so that its data bytes all reach the hold
registers. A packet that finds the crossing busy is answered 0x04.

The core side sees the request through a two-flop synchronizer. It performs
the access once, and only on a request that it has seen rise from low since
its own reset. It then raises the acknowledge with the result (done or
refused) and holds the read data stable. The ring side sees the acknowledge
through a two-flop synchronizer, takes the result and drops the request. The
core drops the acknowledge when it sees the request low, and the ring side
treats the crossing as idle once it sees the acknowledge low. The ring side
withdraws its request as soon as it sees the synchronized core reset, and
reports any request that overlapped a core reset as 0x03.

Table 19 follows one access in clk_ring edges. The core performs the access a
few clk_core cycles after R0, two synchronizer cycles and then one access
cycle, and the exact cycle depends on the phase of the two clocks. At the
stated clock ratio each core reaction takes at most four clk_core cycles
(34.8 ns, one cycle more when the first synchronizer flop resolves late).
The edges given are the worst cases measured on the RTL over the phases of
the clocks.

.. list-table:: Table 19. Handshake in clk_ring edges
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - R0
     - request point, request raised
   * - R1 or R2
     - the core has seen the request, performed the access and raised the
       acknowledge with its result
   * - by R4
     - the acknowledge has passed the two ring-side synchronizer flops, the
       result is taken and the request dropped
   * - by R7
     - the core has seen the request low and dropped the acknowledge, and the
       low acknowledge has passed the synchronizer, so all four phases are
       done
   * - by R8
     - the crossing is free for the next packet
   * - R9
     - the status byte leaves the node

The room of eight bytes puts the status byte at R9 in both packet forms, one
edge after the crossing is free in the worst case. With one idle cycle
between packets, the command byte of the next packet comes at least three
edges after the status byte, so a well-formed packet stream does not find the
crossing busy.


10 Registers
============

10.1 Register map
-----------------

Registers are 32 bits wide and addressed by bits 6 to 0 of the command byte.
Table 20 gives the map. The fields and reset values are listed in Ports and
Registers, section 4.

.. list-table:: Table 20. Register map
   :header-rows: 1
   :widths: 10 24 10 56

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - identification, 0x54530101
   * - 0x01
     - CONTROL
     - RW
     - engine enable, restart
   * - 0x02
     - SOURCE
     - RW
     - local and remote source IDs and their masks
   * - 0x03
     - ACQUIRE
     - RW
     - k_acq, w_acq
   * - 0x04
     - TRACK
     - RW
     - k_trk, w_trk
   * - 0x05
     - LOOP
     - RW
     - offset gain shift, drift gain shift, valid shift, loss count
   * - 0x06
     - OFFSET_LOW
     - RW
     - offset bits 31 to 0 on read, staged low word on write
   * - 0x07
     - OFFSET_HIGH
     - RW
     - captured offset bits 63 to 32 on read, commit of the offset on write
   * - 0x08
     - DRIFT
     - RW
     - drift, Q16.16
   * - 0x09
     - STATUS
     - RO
     - ready, tracking, locked, engine busy, generation
   * - 0x0A
     - PEAK
     - RO
     - index, validity, exponent and generation of the last accepted result
   * - 0x0B
     - LEVEL
     - RO
     - peak level
   * - 0x0C
     - MEAN
     - RO
     - mean level
   * - 0x0D
     - SUM
     - RO
     - sum_abs
   * - 0x0E
     - COUNTS
     - RW
     - drop and skipped-window counters, cleared by any write
   * - 0x0F
     - TWIDDLE_ADDRESS
     - RW
     - twiddle table address
   * - 0x10
     - TWIDDLE_DATA
     - WO
     - twiddle entry, written at TWIDDLE_ADDRESS, which then increments

The 64-bit offset is written low word first and committed by the write of the
high word. A read of the low word captures the high word of the same cycle,
so that the two reads form one value. Every write of CONTROL sets the enable
bit from bit 0 of its data, also a write with restart = 1.

The mask fields, their read-back and the behaviour of software written for
release 1.0 are given in Ports and Registers, section 4.2.


10.2 Write rules
----------------

Table 21 lists the rules that the register file checks. A write that breaks a
rule is refused with 0x02, and no register or generation changes. Each rule is
checked with the new value of the written register and the current values of
the others.

.. list-table:: Table 21. Write rules
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Checked on writes to
   * - 14 <= w_acq <= 20 (15 <= w_acq at LANES = 1)
     - ACQUIRE, TRACK
   * - 11 <= w_trk <= 17 (12 <= w_trk at LANES = 1)
     - ACQUIRE, TRACK
   * - k_acq <= k_trk + 6
     - ACQUIRE, TRACK
   * - drift rule below
     - ACQUIRE, TRACK
   * - loss count not 0
     - LOOP
   * - engine enable is 0
     - TWIDDLE_DATA

The drift rule is the following inequality, with 2^(k - 1) read as 0 for
k = 0, and with C = 15,000 at two lanes and 30,000 at one lane. The macro is
built with LANES = 1, so its limits are w_acq >= 15, w_trk >= 12 and
C = 30,000.

::

    2^(k_acq - 1) + ((2^(w_acq - 1) + C + 2^(w_trk - 1)) >> 3)  <=  127 * 2^k_trk

Because every write is checked against the current values of the other
register, a change of both k values must be made in an order that keeps each
step legal. When both rise, TRACK is written first.

10.3 Window minima
------------------

The correlation of a window must end before the next window closes.
Otherwise every other window is skipped. A window of 2^w cycles must therefore
hold the total of Table 12.

At one lane the 24,275 cycles of an acquisition need 2^15 = 32,768 cycles,
since 2^14 = 16,384 is too short. The 2,403 cycles of a tracking correlation
need 2^12 = 4,096, since 2^11 = 2,048 is too short. At two lanes 13,011
cycles need 2^14 and 1,379 cycles need 2^11. The engine is then idle again
before the next ``window_close``. The work of the binner on a closed bank (16
drain cycles, 2 cycles to the first word, at most 512 stream cycles and 512
clear writes) fits inside every minimum. The maxima of 20 and 17 give windows
of about 9.1 ms and 1.1 ms.

The reset values of ``w_acq`` and ``w_trk`` are the minima for the chosen
LANES, 15 and 12 at one lane and 14 and 11 at two.

10.4 Bin rule and acquisition range
-----------------------------------

The tracking window is circular over 256 bins of 2^k_trk ps, so it reports a
residual correctly only within lags of -128 to 127 bins. A residual outside
that span aliases, and the loop would lock on the wrong lag. One acquisition
leaves a residual of up to one acquisition bin. At k_acq = k_trk + 6 that is
64 tracking bins, half of the 128 bins on either side that the tracking
window can tell apart, and the rest is left for drift. Larger k_acq is refused.

The acquisition window is circular over 2,048 bins of 2^k_acq ps. It resolves
offsets within a span of 2,048 x 2^k_acq ps (plus or minus 1,024 bins). At
the largest k_acq that the rule allows, the acquisition range is
2,048 x 2^(k_trk + 6) ps. At k_trk = 8, as after reset, this is
2^25 ps = 33.5 us, or plus or minus 16.8 us.

10.5 Drift rule
---------------

The macro is specified for an uncorrected drift of at most 2^-3 ps per
clk_core cycle, which is 0.125 ps in 8,700 ps or 14.4 ppm. Drift is corrected
only once tracking has started, so the drift between the acquisition and the
first tracking measurement adds to the residual.

Acquisition measures the mean offset over its window, which is the offset at
the window's centre. The first tracking window measures at its own centre.
Between the two centres lie half an acquisition window, the correlation of at
most C cycles, and half a tracking window, since the first tracking window
opens when the acquisition update is applied. C is the correlation target,
15,000 cycles at two lanes and twice that at one lane. At 2^-3 ps per cycle
the offset moves by that number of cycles shifted right by 3, in
picoseconds. Half an acquisition bin, 2^(k_acq - 1) ps, is added for the
quantization of the acquisition peak. The sum must stay within 127 tracking
bins, the largest positive lag that the tracking window reports, which gives
the inequality of section 10.2. The rule holds only while the measured
acquisition cycles stay within C. At one lane the measured 24,275 cycles
(section 6.8) are within C = 30,000.

Table 22 gives worked cases of the rule.

.. list-table:: Table 22. Drift rule cases
   :header-rows: 1
   :widths: 10 10 10 10 10 15 15 20

   * - LANES
     - k_acq
     - w_acq
     - k_trk
     - w_trk
     - Left side (ps)
     - 127 x 2^k_trk
     - Outcome
   * - 1
     - 14
     - 15
     - 8
     - 12
     - 14,246
     - 32,512
     - accepted (reset values)
   * - 1
     - 14
     - 18
     - 8
     - 12
     - 28,582
     - 32,512
     - accepted
   * - 1
     - 14
     - 19
     - 8
     - 12
     - 44,966
     - 32,512
     - refused
   * - 2
     - 14
     - 14
     - 8
     - 11
     - 11,219
     - 32,512
     - accepted (reset values)
   * - 2
     - 14
     - 18
     - 8
     - 11
     - 26,579
     - 32,512
     - accepted
   * - 2
     - 14
     - 19
     - 8
     - 11
     - 42,963
     - 32,512
     - refused
   * - 2
     - 14
     - 20
     - 8
     - 11
     - 75,731
     - 32,512
     - refused

At two lanes with k_acq = 14, k_trk = 8 and w_acq = 20, the uncorrected drift
would move the offset by about 67.5 ns, or 264 tracking bins, before the
first tracking measurement.

10.6 Generations
----------------

A generation number ties each window and its result to one configuration and
one mode. A new generation starts on each of the following events.

* an accepted write to SOURCE, ACQUIRE, TRACK, OFFSET_HIGH or DRIFT, also
  when it writes the value already held
* a write to CONTROL with restart = 1, which also returns the controller to
  acquisition
* each mode change of the tracking controller

A register-file event (a configuration write, or the restart pulse of a
CONTROL write with restart = 1) acts in the cycle after the core cycle C of
its access. A result in cycle C + 1 or later is discarded, the update of a
result in cycles C - 3 to C is dropped, and the new-generation pulse comes in
cycle C + 2. A mode change gives the pulse in cycle R + 5 (section 8). The
generation number (STATUS bits 15 to 8) increments by one in a cycle with a
new-generation pulse, whatever the number of events behind it, and wraps at
256. A new generation abandons the binner's window in flight (section 5.6),
aborts a correlation in progress without a result, drops a tracking update in
flight, and discards any later result that carries an older generation. A
result measured against an old offset, source or bin size is thus not applied
to the new configuration. Writes to CONTROL without restart, LOOP, OFFSET_LOW,
COUNTS and the twiddle registers start no generation.


11 Memories
===========

Table 23 lists the seven SRAMs. All are kit macros behind project wrappers,
with the kit instance named ``u_macro`` inside each wrapper. ``A_DLY`` and
``B_DLY`` are tied to 1, the BIST inputs are inactive (``BIST_EN`` 0) and the
byte masks are all ones.

.. list-table:: Table 23. Memories
   :header-rows: 1
   :widths: 30 30 18 22

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_binner/u_bin_bank0``, ``u_binner/u_bin_bank1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - binner ping-pong
   * - ``u_fft/u_fft_bank0`` to ``u_fft/u_fft_bank3``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - FFT samples, port A read, port B write
   * - ``u_fft/u_twiddle``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - octant twiddle table

The seven macros cover 952,294 um2. All their signal pins lie on one long
edge on Metal2, and they block Metal1 to Metal4. Their supply pins run
upright on Metal4. The kit's slow-corner models give a clock-to-output delay
of 6.3 to 6.9 ns for the 512-word macros and 5.0 to 5.4 ns for the twiddle
table over their load and slew range. Their input hold times reach 1.4 ns at
the slow corner and 0.64 ns at the fast corner.


12 Floorplan
============

12.1 Outline
------------

The outline is 3:2 with the long side east to west, and it is fixed at RTL
freeze. Its size follows from a starting utilization of 52%. Utilization is
the standard-cell area of the scan-inserted netlist over the placeable area,
which is the core area less the SRAM footprints and their keep-outs.

The outline is derived in these steps.

#. The standard-cell area A_cells is read from the scan-inserted netlist.
#. The blocked area A_blocked is the sum over the SRAMs of
   (w + 40 um)(h + 30 um), from the keep-outs of section 12.3. With the
   twiddle table turned this is at most 1,157,742 um2, less any keep-out
   that falls outside the core at the west edge.
#. The core area is ``A_core = A_cells / 0.52 + A_blocked``.
#. The die has width 1.5 H and height H, and the core is the die less a
   margin m on each side. Solving ``(1.5 H - 2m)(H - 2m) = A_core`` gives
   ``H = (5m + sqrt(m^2 + 6 A_core)) / 3``.
#. The core width is rounded up to a multiple of the 0.48 um site and the
   core height to a whole number of 3.78 um rows.
#. The core must be wider than the widest row of Table 25 (the south row, at
   about 1,589 um) plus the pocket east of it, and taller than the stack of
   rows and bands.

The first synthesis gives 417,692 um2 of cells at one lane before scan
insertion (section 1.3), and the outline follows from the scan-inserted
netlist of that design. Table 24 holds the figures of the frozen outline.

.. list-table:: Table 24. Outline
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard-cell area after scan insertion
     - 389,900 um2
   * - Blocked area (SRAMs and keep-outs in the core)
     - 1,079,150 um2
   * - Core margin m
     - 7.68 um (east and west), 7.56 um (north and south)
   * - Core, width x height
     - 1,655.5 um x 1,103.8 um
   * - Die, width x height
     - 1,670.9 um x 1,118.9 um
   * - Utilization of the placeable area
     - 52.1 %

The values of Table 24 come from the floorplan stage (``make floorplan``,
report ``2_floorplan.rpt``) of the one-lane build at commit 4f421e1. The
lane band is 302.6 um and the tag band 170.2 um, which keeps the plan's
proportion of 320 to 180 in the lower one-lane outline.

12.2 Rows and bands
-------------------

The FFT banks and the binner banks stand in three rows with their pins facing
the logic, and the logic fills two bands between the rows. The rows sit
against the west edge of the core. Table 25 lists them from north to south.

.. list-table:: Table 25. Rows and bands
   :header-rows: 1
   :widths: 18 64 18

   * - Row or band
     - Contents
     - Height (um)
   * - North row
     - FFT banks 0 and 1, R0 (pins south), twiddle table at the east end, R270
       (pins west)
     - 220
   * - Lane band
     - butterfly lane, crossbars, twiddle generator
     - 320
   * - Middle row
     - FFT banks 2 and 3 under banks 0 and 1, MX (pins north)
     - 220
   * - Tag band
     - tag path, offset accumulator, binner logic, tracking controller
     - 180
   * - South row
     - binner banks 0 and 1, MX (pins north)
     - 191

The twiddle table stands turned, because upright it would make the north row
about 1,848 um long, which the outline reaches only if the cells take
581,000 um2 or more. Turned, its Metal4 supply pins run east to west, and
Metal5 straps are laid along them. The pocket east of the middle row holds
the FFT sequencer and the peak search. The pocket east of the south row holds
the register file and the ring node. With the pockets filled no band runs far
above the 52% average. Local density is checked at placement.

12.3 Keep-outs and channels
---------------------------

Each SRAM has a keep-out of 10 um on its pin edge and 20 um on its other
edges. Between the two banks of each FFT row a channel of at least 40 um is
left open. The clock trunk and the loader data pass through these channels.

An SRAM input whose net the strict antenna deck marks over a cumulative
ratio of 220 gets an ``sg13g2_antennanp`` at its pin, in the first row
beyond the keep-out and within 15 um of the pin, so that its gate meets
diffusion on a low metal (section 15.5 gives the cause). Release 1.x lists
these inputs in ``flow/antenna_pins.txt`` and places the diodes after the
repair stage; only their nets are routed again.

12.4 Pins
---------

The tag, ring and scan pins lie on Metal3 on the west and east edges within
the tag band, 68 on each edge (55 tag, 9 ring and 4 scan). A pin and its
partner on the other edge have the same offset. The clock, reset and scan
enable pins lie on Metal4 on the north edge, above the channel of the north
row. The supply pins are the TopMetal1 straps of section 12.5.

The pin order, with the offset and layer of every pin, is delivered as the
document choshi-TSYNC Pin Order and its table ``views/pin_order.csv``, written
from the floorplan by ``make pin-order``. The 68 pairs lie from 200.34 um to
369.18 um above the south edge at a pitch of 2.52 um.

12.5 Power grid
---------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails along the
standard-cell rows, Metal5 straps over the SRAMs that meet their Metal4
supply pins, and TopMetal1 straps across the full height of the macro. The
TopMetal1 straps are the VDD and VSS pins of the macro. The Metal1 rails and
the Metal5 straps connect to them through via stacks where they cross. The
macro has no ring and no shape on TopMetal2, which belongs to the chip.

IR drop is judged with feed points where the chip's TopMetal2 straps cross
the TopMetal1 pins, at the strap pitch given in Integration Notes, section 4.
The limit of 3% per rail covers the drop of the chip and the macro
together, because their drops add. Integration Notes, section 4, shares it
out between the two levels, and the macro's own drop from the feed points
is judged against the macro's share.

The Metal1 rails are 0.44 um wide. The TopMetal1 straps are 2.20 um wide at
a pitch of 75.60 um. Over the FFT and binner banks the Metal5 straps are
2.00 um wide at a pitch of 20.00 um. Over the turned twiddle table they are
2.81 um wide at a pitch of 11.24 um and lie on its supply pins.

The static IR drop has not been analysed yet.

12.6 Clock tree
---------------

The clk_core tree starts at the north pin and runs down the channel of the
north row to a root in the lane band. It reaches the tag band through the
channel of the middle row. The SRAM clock pins are on the same tree, and the
clock gates sit at the heads of their branches.

The port registers are tag stages 1 and 4 and the first and last register
of each scan chain. Those of the west edge and those of the east edge each
have a branch of their own, and the two are balanced together. Their clock
arrivals stay within 0.1 ns of each other at every corner, because the hold
margin of the abutted hop is small (section 13.5). The port branches are
left 0.2 ns ahead of the register branches at the slow corner, which gives
the tag inputs, whose minimum delay of 0 ns counts from the mean arrival,
their hold margin without a column of hold buffers at the west edge. The
clk_ring tree serves only the ring node and its port registers.

The insertion delay is at most 2.7 ns at the slow corner and the skew at most
0.6 ns, because the chip balances four copies from one tree.

On the routed macro with extracted parasitics (run R10, the final stage's
clock figures), clk_core has an insertion delay of at most 2.582 ns at the
slow corner and 1.163 ns at the fast corner, a spread of 0.537 ns and
0.264 ns over every register and SRAM clock pin, and the port registers lie
within 0.069 ns and 0.038 ns of each other, at a mean of 2.200 ns against
2.391 ns over all pins at slow. clk_ring has at most 1.583 ns of insertion
delay at slow.


13 Timing budgets
=================

13.1 Period
-----------

At 8.70 ns and 0.26 ns of setup uncertainty, a clk_core path has 8.44 ns at
the slow corner before the 5% OCV derate. The budgets below use that figure.

13.2 SRAM paths
---------------

An SRAM read of up to 6.9 ns, derated by 5%, leaves 8.44 - 1.05 x 6.9 = 1.19 ns
for the wire to the capture register and its setup. The capture register
therefore sits at the macro pins with no logic in front of it. The twiddle
table leaves 8.44 - 1.05 x 5.4 = 2.77 ns, which allows a short wire to the
twiddle generator.

The address and data inputs of the SRAMs need no setup at the slow corner,
and the enables need up to about 1 ns, so the registers that drive them have
most of a cycle. Their hold times of up to 1.4 ns at the slow corner need
added delay on these paths. That delay counts against the hold-buffer limit of
8% of the standard-cell area.

After the clock tree and its hold repair (run R5) the hold buffers take
1.28% of the standard-cell area, before routing.

13.3 Multiplier stages
----------------------

Each lane multiplier is a radix-4 Booth array on 17x17 operands, since the
separation pass needs the full 17x17 product. A product of this size takes
most of a period in one stage, so each multiply has two (stages 7 and 8 of
Table 11). The first stage forms the nine Booth partial products and
compresses them to carry-save form. The second stage merges the two products
of each output component and does one carry-propagate addition. Each stage
thus holds about half of the multiply, and the sum, difference and rounding
stages around it keep separate cycles.

After placement (run R4) no lane path is among the failing ones, and the
worst paths of the design have 0.54 ns of setup slack at the slow corner.

13.4 Offset accumulator and tag path
------------------------------------

The offset accumulator closes in one cycle. It selects its operands,
reduces base, tracking delta and drift to two rows with one level of full
adders, and adds them in a 64-bit Kogge-Stone prefix adder of six levels. The
tag correction in stage 2 is a 48-bit prefix adder of six levels. Stages 2 to
4 carry the tag across the width of the macro in three register hops.

After placement (run R4) the accumulator and the tag band hops are not among
the paths below 0.54 ns of slack; a routed figure is not taken yet.

13.5 Ports and the abutted hop
------------------------------

Table 26 gives the port budgets. Port delays count from the mean clock
arrival at the registers of the port's clock, and every port has a minimum
delay of 0.

.. list-table:: Table 26. Port budgets
   :header-rows: 1
   :widths: 22 24 54

   * - Ports
     - External delay
     - Budget inside the macro
   * - ``tag_in_*``
     - 3.5 ns
     - 8.44 - 3.5 = 4.94 ns to the setup of stage 1
   * - ``tag_out_*``
     - 3.5 ns
     - 4.94 ns from the clock to the pin
   * - ``ring_in_*``
     - 18 ns
     - 40 - 0.26 - 18 = 21.74 ns to the node register
   * - ``ring_out_*``
     - 18 ns
     - 21.74 ns from the clock to the pin
   * - ``scan_in``, ``scan_out``
     - 3.5 ns
     - 50 - 0.26 - 3.5 = 46.24 ns on the 50 ns shift clock

With both ends registered at the edges, the setup path of the abutted hop is
one clock-to-output, two buffers and a setup time, far inside the period.

The hold path of the hop is short. At the fast corner the clock-to-output of
stage 4 and one buffer on each side come to about 0.23 ns. The hold margin of
the hop is this delay, derated by 5%, less the hold uncertainty, the spread
of the port branch and the hold time of stage 1.

::

    margin = 0.95 x 0.23 - 0.05 - 0.10 - t_hold = 0.07 ns - t_hold

The kit's fast model gives the scan flip-flop a negative hold time (about
-0.09 ns at the sharpest slew), which adds to the margin. Two further terms
come out of it. These are any difference that the chip leaves between the
clk_core arrivals at the two copies' pins, and the OCV derate on the clock
paths inside the two copies, which they do not share. The abutment check of
two copies from the Liberty models and the LEF gives the final figure. If it
shows no margin, delay is added in front of stage 1 within the hold-buffer
limit.

On the routed macro of run R10 the abutment check gives the tag hop a hold
slack of 0.143 ns at the fast corner.


14 Sign-off and hand-off
========================

The sign-off level is ``tsync``, configured in ``signoff/tsync.toml``, which
includes the locked ``signoff/tsync.limits.toml``. The modes are ``func`` and
``shift``, and the clocks are named ``clk_core`` and ``clk_ring`` in both.

Table 27 lists the targets.

.. list-table:: Table 27. Targets
   :header-rows: 1
   :widths: 56 26 18

   * - Target
     - Limit
     - Measured
   * - Setup and hold, both modes, slow and fast, 5% OCV
     - met
     - setup -1.130 ns at slow, hold -0.022 ns at fast (R10)
   * - Clock insertion delay at the slow corner
     - at most 2.7 ns
     - 2.711 ns, late with the OCV derate (R10)
   * - Clock skew
     - at most 0.6 ns
     - 0.564 ns (R10)
   * - Spread of the port branch
     - at most 0.1 ns
     - 0.073 ns (R10)
   * - Hold buffers
     - below 8% of cell area
     - 1.75% (R10)
   * - Static IR drop
     - at most 3% per rail
     - 0.22% on VDD, 0.25% on VSS (R10)
   * - Liberty port timing against the extracted macro
     - within 100 ps
     - within 54 ps (R10)
   * - Two abutted copies from models and LEF, slow and fast
     - time clean
     - clean (R10)
   * - Acquisition cycles at two lanes
     - at most 15,000
     - 12,138 (24,275 at one lane)
   * - Tracking cycles at two lanes
     - at most 2,000
     - 1,202 (2,403 at one lane)
   * - Binner drops at one matched tag every two cycles
     - 0
     - 0

The last three entries come from the workload run of the testbench on
2026-12-25 (section 6.8).

The other entries come from the routed macro of run R10, through the
sign-off command and ``make own-checks``.

The workload run of the testbench prints ``FIGURE acquire_cycles``,
``FIGURE track_cycles``, ``FIGURE lanes`` and ``FIGURE binner_drops``. A
correlation's cycles are counted from the cycle its window closes to the first
cycle the tag path applies the resulting offset. At one lane the cycle figures
are halved before they are compared with the two-lane targets.

Table 28 lists the hand-off views.

.. list-table:: Table 28. Hand-off views
   :header-rows: 1
   :widths: 24 22 54

   * - View
     - Delivered at
     - Content
   * - Pin order
     - RTL freeze
     - pin names, edges, layers and offsets
   * - LEF abstract
     - sign-off
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty
     - sign-off
     - slow, typical and fast models with clock latency
   * - GDS
     - sign-off
     - layout
   * - Netlist
     - sign-off
     - scan-inserted, routed netlist
   * - SPEF
     - sign-off
     - extracted parasitics
   * - SDC
     - sign-off
     - constraints of the ``func`` and ``shift`` modes


15 Two-lane derivative
======================

15.1 Design
-----------

The derivative ``tsync_l2`` has the function of release 1.1 with both
butterfly lanes, so that its correlations meet 15,000 and 2,000 cycles
without scaling. Its sources are the frozen RTL with the source-mask patch of
release 1.1 and the derivative's own patch ``l2/lanes.patch`` applied to a
copy by ``make l2-source``. That patch sets ``LANES`` to 2 and keeps each
lane's pass-setting registers (``pass_shift``, ``pass_mode``, the keep and
negate flags and the rounding code) apart with a keep attribute. Without it,
flat synthesis merges the two lanes' copies into one register that drives
both lanes across the lane band. The copy's design description defines
``TSYNC_LANES`` as 2 for the testbench, and the two-lane case files are
written into the copy by the case generator.

Ports, modes and clocks are those of sections 2 and 3, and the pins stand
in the order of release 1.x. Their offsets are the derivative's own
(section 15.4). The
derivative is signed off at level ``tsync_l2`` and is used four times in a
row like release 1.x. Copies of the two kinds never abut, because their
heights differ.

15.2 First synthesis
--------------------

Table 29 gives the first synthesis of the derivative with the release 1.0
synthesis script (``make l2-synth``), counted as for Table 2.

.. list-table:: Table 29. First synthesis at two lanes
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells
     - 48,792
   * - Buffers, ties
     - 10,193, 2
   * - Cells without buffers and ties
     - 38,597
   * - Registers
     - 3,861
   * - Standard-cell area after buffer removal and scan insertion
     - 556,868 um2

15.3 Outline
------------

The outline follows the steps of section 12.1 with one more blocked area.
The rows between the twiddle table's east keep-out and the core edge are
closed to placement (section 12.2), and at two lanes that strip is about
97 um wide, so it is counted with the SRAMs and keep-outs. The core width w
then sets the strip's area, ``(w + 7.68 um - 1,728.08 um) x 436.6 um``,
and the core is solved for ``A_cells / 0.52`` of placeable area. Table 30
sets the derivative's outline beside that of release 1.x.

.. list-table:: Table 30. Outline of release 1.x and the derivative
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Release 1.x
     - Derivative
   * - Standard-cell area after scan insertion
     - 389,900 um2
     - 556,868 um2
   * - Blocked area (SRAMs and keep-outs in the core)
     - 1,079,150 um2
     - 1,079,150 um2
   * - Strip east of the twiddle table
     - not counted
     - 42,298 um2
   * - Core, width x height
     - 1,661.3 um x 1,107.5 um
     - 1,817.3 um x 1,209.6 um
   * - Die, width x height
     - 1,676.6 um x 1,122.7 um
     - 1,832.6 um x 1,224.7 um
   * - Utilization of the placeable area
     - 51.6 %
     - 51.7 %

Release 1.x's figures are those of its frozen settings and its floorplan
report, whose utilization leaves out its much narrower strip. The
derivative's figures come from its floorplan stage (``make l2-floorplan``)
and its floorplan check (``make l2-check``). The floorplan report gives
49.8%, without the strip, and the check's figure with the strip is the one
held to 52% within one point. The check also holds the die to these
values.

15.4 Channels and bands
-----------------------

The rows of Table 25 stay, and every FFT bank faces the lane band, so the
256 bits that the lanes read and write each cycle never leave it. Metal5
runs east to west, and the banks block Metal1 to Metal4, so a net between
the lane band and the tag band crosses the middle row only in the channel
between banks 2 and 3 or in the pocket east of the row. The channel is
sized from the vertical tracks that these nets need. Metal2 and Metal4
have a track every 0.48 um, and the global router keeps 50% of Metal2 and
5% of Metal4 free, which leaves 3.0 tracks per um. The plan counted about
440 crossing nets at two lanes. At 80% of the tracks they need about
180 um, and the channel is set to that width in both rows, so that the
clock trunk runs straight down both channels. The north row then ends
1,728.1 um from the west die edge, 96.9 um short of the core's east edge,
and the twiddle table still fits.

The bands share the 578.7 um that the rows leave. Each holds its logic at
the same density, with the keep-outs, the twiddle table's reach into the
lane band and the closed strip deducted. The first placement of the
derivative (run R23, on a lower trial outline) put 439,206 um2 of cells in
the lane band and 137,722 um2 in the tag band, which gives a lane band of
431 um and a tag band of 148 um at about 62% density. The tag band must
still hold the 68 edge pins, so their pitch closes to five Metal3 tracks
(2.10 um). They lie from 202.44 um to 343.14 um above the south edge, and
``views/l2/pin_order.csv`` gives every offset.

15.5 Clock tree and diodes
--------------------------

The derivative takes the clock tree of section 12.6 and its limits, with
one change. Its tag band is 1,817 um wide, and a single tap at the band's
centroid left the tree builder a tree across the whole width, whose east
end, about 1,040 um east of the clock pin, came 0.2 ns later than the rest
of the band. The tag band of each clock's root is therefore split into four
segments of equal width (``L2_TAG_SEGMENTS``), each with its own trunk from
the root and its own tap, and the branch balance of section 12.6 pads the
early segments up to the latest branch. Release 1.x keeps one segment.

The tree stage's port balance slows early port registers by giving their
leaf drivers a smaller size. On the routed database a clock ECO
(``make l2-clock-eco``) therefore resizes leaf drivers on the extracted
wires. A leaf driver with a clock pin over 0.17 ns of slew at slow takes
the next larger size. At 0.22 ns at slow a pin is about 140 ps at typical,
against the limit of 150 ps, and a port-branch leaf with a pin between
0.17 ns and 0.22 ns can lag the other port registers by more than the
0.1 ns that section 12.6 allows. A buffer that clocks only an SRAM pin
more than 0.56 ns ahead of the latest register at slow takes the next
smaller size, because the clock check, with the 5% derate, reads such a
lead about 5% longer, against the skew limit of 0.6 ns. Only the nets of
the resized buffers are routed again, and the finishing, stream and view
stages then run on the result.

The same stage places an ``sg13g2_antennanp`` at each SRAM input listed
in ``l2/antenna_pins.txt`` and routes its net again. The kit's antenna
deck counts a diode that only a higher metal joins, and the strict copy of
it, an own check of every release, does not. Where the placer leaves a
tie cell or driver hundreds of um from an SRAM input, the net can climb to
Metal4 or Metal5 before it meets any diffusion, and the SRAM gate then
carries the cumulative ratio of every lower layer. A diode at the pin is
joined on a low metal and removes that ratio. The list holds the inputs
that the strict deck marked on the layout without diodes.
