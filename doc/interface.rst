.. ------------------------------------------------------------------
.. interface.rst    choshi-TSYNC ports, packets and registers
.. ------------------------------------------------------------------

================================
choshi-TSYNC Ports and Registers
================================

choshi-TSYNC passes a tag bus from its west edge to its east edge and is
configured through a register ring on its own clock. Everything that a
testbench can drive or observe lies at these ports and in the registers behind
the ring. The macro is built with one butterfly lane (LANES = 1), and the
values below are those of that build. The design behind them, the values for
two lanes and the derivation of the limits are given in the specification.


1 Ports and port timing
=======================

The ports are listed in the specification, section 2. Table 1 gives their
timing. Delays count from the mean clock arrival at the registers of the
port's clock in the macro.

.. list-table:: Table 1. Port timing
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Ports
     - Clock
     - Max delay
     - Min delay
     - Environment
   * - ``tag_in_valid``, ``tag_in_source``, ``tag_in_time``
     - clk_core
     - 3.5 ns
     - 0
     - driven by ``sg13g2_buf_2``
   * - ``tag_out_valid``, ``tag_out_source``, ``tag_out_time``
     - clk_core
     - 3.5 ns
     - 0
     - 20 fF load
   * - ``ring_in_valid``, ``ring_in_data``
     - clk_ring
     - 18 ns
     - 0
     - driven by ``sg13g2_buf_2``
   * - ``ring_out_valid``, ``ring_out_data``
     - clk_ring
     - 18 ns
     - 0
     - 20 fF load
   * - ``scan_in``, ``scan_out``
     - clk_core, 50 ns in shift mode
     - 3.5 ns
     - 0
     - ``sg13g2_buf_4`` driver, 20 fF load
   * - clocks, resets, ``scan_en``
     - none
     - none
     - none
     - ``sg13g2_buf_4`` driver

The scan ports have the delays of the tag ports in both modes, counted from
clk_core.

A tag is one clk_core cycle with ``tag_in_valid`` high. At most one tag
arrives per cycle and the bus has no back-pressure. ``tag_in_source`` and
``tag_in_time`` are read only in cycles with ``tag_in_valid`` high, and
``tag_out_source`` and ``tag_out_time`` are defined only in cycles with
``tag_out_valid`` high. ``ring_in_data`` is ignored while ``ring_in_valid`` is
low. ``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low.
``scan_en`` is 0 in functional operation.


2 Tag path
==========

2.1 Latency
-----------

A tag sampled on the west pins at the rising edge of clk_core that ends cycle
c appears on the east pins during cycle c + 4. It is in stage 1 during cycle
c + 1 and in stage 2, where the binner counts it, during cycle c + 2. The
order of tags is kept, and no tag is added, dropped or merged while the core
is out of reset. Cycle numbers count from the release of the core reset as
described in section 7.2.

2.2 Correction
--------------

A valid tag that matches the remote source,
``((source ^ SOURCE.remote) & SOURCE.remote_mask) = 0``, leaves with the time
``(time + offset[63:16]) mod 2^48``. The offset, the remote source and the
remote mask are the values held in cycle c + 1. Other tags leave unchanged. Source and valid
are never changed.

The offset advances by the drift every cycle, so with no update the offset
in cycle t is ``offset(t0) + (t - t0) drift``, computed in 64 bits with 16
fraction bits. The 16 fraction bits are dropped, which floors the correction.

A committed ring write of the offset or the drift is held by its register
from the second clk_core cycle after the core cycle that performs the access.
Tags in stage 1 from then on see the new offset, which already includes one
drift step. The core cycle of a ring access is not fixed relative to the packet. It
lies between the request point and the status byte (section 3.4), and a tag
in stage 1 within that interval may see either value.


3 Register ring
===============

3.1 Framing
-----------

The ring carries 8-bit data with a valid bit. Both are sampled and driven on
the rising edge of clk_ring. A packet is 15 consecutive cycles with
``ring_in_valid`` high, and packets are separated by at least one cycle with
it low. Each node delays the ring by one clk_ring cycle.

Each node forwards byte 0 decremented by one (mod 256). The node that
receives byte 0 equal to 0 acts on the packet. All other bytes pass unchanged,
except those that the acting node writes. With four copies in a row, a packet
sent with hop count h (0 to 3) is acted on by copy h counted from the master's
side, and it returns to the master with byte 0 equal to h - 4 mod 256. A
packet that returns with status 0x00 was not acted on.

3.2 Packets
-----------

Table 2 gives the read packet and Table 3 the write packet. Bit 7 of the
command byte is 1 for a write and 0 for a read, and bits 6 to 0 hold the
register address. Data is little endian (D0 holds bits 7 to 0).

.. list-table:: Table 2. Read packet
   :header-rows: 1
   :widths: 12 36 52

   * - Byte
     - Master sends
     - Leaves the acting node as
   * - 0
     - hop count h
     - h - 1 mod 256
   * - 1
     - command
     - unchanged
   * - 2 to 9
     - 0x00 (room)
     - unchanged
   * - 10
     - 0x00
     - status code
   * - 11
     - 0x00
     - D0 of the register, 0x00 unless the status is 0x01
   * - 12
     - 0x00
     - D1, as above
   * - 13
     - 0x00
     - D2, as above
   * - 14
     - 0x00
     - D3, as above

.. list-table:: Table 3. Write packet
   :header-rows: 1
   :widths: 12 36 52

   * - Byte
     - Master sends
     - Leaves the acting node as
   * - 0
     - hop count h
     - h - 1 mod 256
   * - 1
     - command
     - unchanged
   * - 2 to 5
     - D0 to D3 of the write data
     - unchanged
   * - 6 to 13
     - 0x00 (room)
     - unchanged
   * - 14
     - 0x00
     - status code

3.3 Status codes
----------------

Table 4 gives the status codes and what each means for the registers.

.. list-table:: Table 4. Status codes
   :header-rows: 1
   :widths: 10 40 50

   * - Code
     - Meaning
     - Effect
   * - 0x00
     - no node acted
     - none
   * - 0x01
     - done
     - the write took effect, or the data bytes hold the register
   * - 0x02
     - refused by the register file
     - none
   * - 0x03
     - the core was in reset at the request point, or a core reset overlapped
       the access
     - the registers hold their reset values, and a twiddle entry may or may
       not have been written
   * - 0x04
     - busy, the crossing was still finishing an earlier access, or no result
       arrived before the status byte
     - none when the crossing was busy. When no result arrived, the access
       may still be performed once, with its data, when clk_core runs again,
       so a write is read back before it is sent again.

A result fails to arrive before the status byte only with clk_core stopped or
far too slow. The data bytes of a read are 0x00 unless the status is 0x01,
and ``ring_out_data`` is 0x00 between packets. The register file refuses an
unknown address, a read of a write-only register, a write of a read-only
register and a write that breaks a rule of section 5.1.

3.4 Timing of an access
-----------------------

The request point R0 of a packet is the clk_ring edge that samples its
command byte (read) or its D3 byte (write) on ``ring_in``, and R1, R2 and so
on are the clk_ring edges after it. The node starts the access at R0 if the
crossing is idle and the core is out of reset. A write also needs the
crossing idle at its command byte. The core performs the access once, in one
clk_core cycle a few cycles after R0, and that cycle depends on the phase of
the clocks. In the worst case the result is back at the node by R4, the
handshake has finished by R7 and the crossing is free by R8 (specification,
section 9.4). The status byte leaves the node at R9, so a well-formed stream
of packets with one idle cycle between them does not see 0x04. After a packet
that was cut before its end, the next packet may be answered 0x04 if its
command byte comes within eight clk_ring cycles of the cut packet's request
point.

A read returns the value of the register in the core cycle of the access.


4 Registers
===========

4.1 Register map
----------------

Table 5 gives the register map with the reset value of each register.

.. list-table:: Table 5. Register map
   :header-rows: 1
   :widths: 10 26 10 54

   * - Addr
     - Name
     - Access
     - Reset value
   * - 0x00
     - ID
     - RO
     - 0x54530101
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
   * - 0x02
     - SOURCE
     - RW
     - 0x3F3F0100
   * - 0x03
     - ACQUIRE
     - RW
     - 0x00000F0E
   * - 0x04
     - TRACK
     - RW
     - 0x00000C08
   * - 0x05
     - LOOP
     - RW
     - 0x04030A02
   * - 0x06
     - OFFSET_LOW
     - RW
     - 0x00000000
   * - 0x07
     - OFFSET_HIGH
     - RW
     - 0x00000000
   * - 0x08
     - DRIFT
     - RW
     - 0x00000000
   * - 0x09
     - STATUS
     - RO
     - 0x00000000, then bit 0 sets when the binner is ready (cycle 513)
   * - 0x0A
     - PEAK
     - RO
     - 0x00000000
   * - 0x0B
     - LEVEL
     - RO
     - 0x00000000
   * - 0x0C
     - MEAN
     - RO
     - 0x00000000
   * - 0x0D
     - SUM
     - RO
     - 0x00000000
   * - 0x0E
     - COUNTS
     - RW
     - 0x00000000
   * - 0x0F
     - TWIDDLE_ADDRESS
     - RW
     - 0x00000000
   * - 0x10
     - TWIDDLE_DATA
     - WO
     - none

Addresses 0x11 to 0x7F are unknown and refused. Unused bits read 0, and
writes to them are ignored.

4.2 Fields
----------

Table 6 lists the fields.

.. list-table:: Table 6. Register fields
   :header-rows: 1
   :widths: 18 10 16 56

   * - Register
     - Bits
     - Field
     - Function
   * - ID
     - 31:0
     - id
     - 0x54530101
   * - CONTROL
     - 0
     - enable
     - engine takes windows while 1, clearing it aborts a correlation,
       written by every CONTROL write
   * - CONTROL
     - 1
     - restart
     - writing 1 returns the controller to acquisition and starts a new
       generation, reads 0
   * - SOURCE
     - 5:0
     - local
     - local source ID, reset 0
   * - SOURCE
     - 13:8
     - remote
     - remote source ID, reset 1
   * - SOURCE
     - 21:16
     - local_mask
     - ID bits compared for the local source, reset 0x3F
   * - SOURCE
     - 29:24
     - remote_mask
     - ID bits compared for the remote source, reset 0x3F
   * - ACQUIRE
     - 4:0
     - k_acq
     - bin exponent in acquisition, reset 14
   * - ACQUIRE
     - 12:8
     - w_acq
     - window exponent in acquisition, reset 15
   * - TRACK
     - 4:0
     - k_trk
     - bin exponent in tracking, reset 8
   * - TRACK
     - 12:8
     - w_trk
     - window exponent in tracking, reset 12
   * - LOOP
     - 3:0
     - g_off
     - offset gain shift, reset 2
   * - LOOP
     - 12:8
     - g_drift
     - drift gain shift, reset 10
   * - LOOP
     - 18:16
     - valid_shift
     - peak validity shift, reset 3
   * - LOOP
     - 27:24
     - loss_count
     - invalid results in a row that end tracking, reset 4
   * - OFFSET_LOW
     - 31:0
     - offset_low
     - read gives offset bits 31:0 and captures bits 63:32, write stages the
       low word
   * - OFFSET_HIGH
     - 31:0
     - offset_high
     - read gives the captured bits 63:32, write commits the high word with
       the staged low word
   * - DRIFT
     - 31:0
     - drift
     - signed Q16.16 picoseconds per clk_core cycle
   * - STATUS
     - 0
     - ready
     - binner banks cleared after reset
   * - STATUS
     - 1
     - tracking
     - controller in tracking
   * - STATUS
     - 2
     - locked
     - tracking and the last accepted result valid
   * - STATUS
     - 3
     - busy
     - engine working on a window
   * - STATUS
     - 15:8
     - generation
     - current generation
   * - PEAK
     - 10:0
     - index
     - natural-order index of the peak
   * - PEAK
     - 12
     - valid
     - validity of the result (specification, section 7)
   * - PEAK
     - 23:16
     - exponent
     - signed exponent E
   * - PEAK
     - 31:24
     - generation
     - generation of the result
   * - LEVEL
     - 31:0
     - level
     - peak level, signed, sign-extended from 16 bits
   * - MEAN
     - 31:0
     - mean
     - mean level, signed
   * - SUM
     - 26:0
     - sum
     - sum of the magnitudes of the real parts
   * - COUNTS
     - 7:0
     - drops
     - matched tags dropped by the binner, saturating at 255
   * - COUNTS
     - 15:8
     - skipped
     - windows closed without a correlation, saturating at 255
   * - TWIDDLE_ADDRESS
     - 7:0
     - address
     - next twiddle entry to write
   * - TWIDDLE_DATA
     - 31:0
     - entry
     - sin[m] in bits 31:16 and cos[m] in bits 15:0

PEAK, LEVEL, MEAN and SUM hold the last result that the tracking controller
accepted, valid or not. With ``result_valid`` in cycle R, an accepted result
shows in PEAK, LEVEL, MEAN and SUM and STATUS.busy is 0 from cycle R + 1, and
STATUS.tracking changes in cycle R + 5. COUNTS shows a drop or a skipped
window from the next cycle. The meaning of index, exponent, level, mean and
sum is defined in the specification, sections 6.5 to 7.

A write of CONTROL with restart = 1 also sets the enable bit from bit 0 of its
data, so a restart that keeps the engine running writes 0x00000003. A write of
COUNTS clears both counters whatever its data. A write of TWIDDLE_DATA writes
the entry at TWIDDLE_ADDRESS, and the address then increments by one, wrapping
from 255 to 0. Entry 0 is not used, so the table is loaded by writing 1 to
TWIDDLE_ADDRESS and then the 255 entries in order. The entry values are
defined in the specification, section 6.2. The table has no reset and must be
loaded after power-up before the engine is enabled.

The ID fields of SOURCE read back as written, including the bits that the
masks leave out. A mask selects an aligned block of IDs (remote 4 with
remote mask 0x3C takes IDs 4 to 7), not any run of neighbouring IDs. The
correlation needs match sets that do not overlap. A tag that matches both
sources enters both histograms and adds a peak at lag 0, so that with a
local mask of 0, for example, the peak search finds lag 0.

Release 1.0 lacks the two mask fields of SOURCE. Its bits 29 to 16 read 0,
sources match only their own IDs, and ID reads 0x54530100. Software written
for release 1.0 writes 0 into the mask fields, which makes every tag match in
release 1.1, so it must write 0x3F into both masks to keep the behaviour of
release 1.0.


5 Write rules and generations
=============================

5.1 Write rules
---------------

Table 7 lists the rules. A write that breaks one is refused with 0x02, and no
register or generation changes. A rule is checked with the new value of the
written register and the current values of the others. The derivations are
given in the specification, sections 10.3 to 10.5.

.. list-table:: Table 7. Write rules
   :header-rows: 1
   :widths: 64 36

   * - Rule
     - Checked on writes to
   * - 15 <= w_acq <= 20
     - ACQUIRE, TRACK
   * - 12 <= w_trk <= 17
     - ACQUIRE, TRACK
   * - k_acq <= k_trk + 6
     - ACQUIRE, TRACK
   * - drift rule
     - ACQUIRE, TRACK
   * - loss_count is not 0
     - LOOP
   * - CONTROL.enable is 0
     - TWIDDLE_DATA

The drift rule is the following inequality in exact integers, with
2^(k - 1) read as 0 for k = 0 and C = 30,000.

::

    2^(k_acq - 1) + ((2^(w_acq - 1) + C + 2^(w_trk - 1)) >> 3)  <=  127 * 2^k_trk

With k_acq = 14, k_trk = 8 and w_trk = 12, for example, w_acq = 18 is
accepted and w_acq = 19 is refused.

5.2 Generations
---------------

The generation (STATUS bits 15 to 8) increments by one, wrapping at 256, in
each cycle with a new-generation pulse. A pulse follows one or more of these
events.

* an accepted write to SOURCE, ACQUIRE, TRACK, OFFSET_HIGH or DRIFT, also one
  that writes the value already held or changes only the masks of SOURCE
* a write to CONTROL with restart = 1
* a change of STATUS.tracking made by the tracking controller

The cycle of the pulse is given in the specification, section 10.6. Writes to
CONTROL without restart, LOOP, OFFSET_LOW, COUNTS and the twiddle registers
start no generation. A new generation abandons the window in flight, aborts a
correlation in progress without a result and drops a tracking update not yet
applied. A result of an older generation that completes later is discarded and
leaves PEAK, LEVEL, MEAN and SUM unchanged.


6 Windows, results and counters
===============================

A valid tag matches the local source when
``((source ^ SOURCE.local) & SOURCE.local_mask) = 0`` and the remote source
when ``((source ^ SOURCE.remote) & SOURCE.remote_mask) = 0``. It increments
the local count of its bin when it matches the local source and the remote
count when it matches the remote source, so a tag that matches both
increments both. With a mask of 0 every valid tag matches that side.

A window lasts 2^w_acq cycles in acquisition and 2^w_trk cycles in tracking.
A tag belongs to the window that is open while it is in stage 2, which is
cycle c + 2 for a tag sampled at the end of cycle c. A matched tag in an open
window is either counted or dropped, and every drop increments COUNTS.drops.
A tag that matches both sources is one matched tag. At one matched tag every
two cycles or fewer, no tag is dropped. A burst of B back-to-back matched
tags into an idle binner drops ``max(0, floor((B - 7) / 2))`` of them. The
binner counts at most one matched tag every two cycles, so at a rate r above
1/2 matched tags per cycle that keeps the FIFO from running empty, a fraction
``(2r - 1) / (2r)`` of them is dropped. With both masks at 0 and a valid tag
in every cycle, half of the tags are dropped, and COUNTS.drops saturates at
255 from the 517th tag after an idle binner. Drops are not shared evenly
between the two sources. A matched tag in stage 2 while no
window is open is neither counted nor dropped.

After the core reset is released the binner clears its banks, sets
STATUS.ready and opens the first window in the same cycle, so that the first
counted stage-2 cycle is 513. Windows then follow back to back. After a new
generation the next window opens in a clear bank, from the stage-2 cycle after
the new-generation pulse when a bank is clear and the pulse does not fall in
the cycle in which a window closes. The exact cycles are given in the
specification, sections 5.4 to 5.6.

A window that closes while CONTROL.enable is 0 or the engine is busy is
skipped and increments COUNTS.skipped. This includes every window after reset
until the engine is enabled. A taken window sets STATUS.busy until its result
is delivered or the correlation is aborted.

An accepted result updates PEAK, LEVEL, MEAN and SUM. A valid result in
acquisition adds p 2^k_acq ps to the offset and sets STATUS.tracking. The
actions in tracking are given in the specification, section 8. The offset
holds an update from the fifth cycle after the engine delivers its result,
and on a mode change the next window counts from the sixth. A correlation
takes 24,275 cycles at 2,048 points and 2,403 cycles at 256 points, counted
from the cycle its window closes to the first cycle in which the tag path
applies the resulting offset (specification, section 6.8).


7 Resets
========

7.1 Minimum lengths
-------------------

``rst_core_n`` must stay low for at least 160 ns (four clk_ring cycles) and
``rst_ring_n`` for at least 80 ns (two clk_ring cycles), with both clocks
running. The core reset must be seen by the ring node, which withdraws its
request, and the ring reset must last until the core has lowered its
acknowledge. The derivation is given in the specification, section 3.6.
Either reset may be asserted alone, in any cycle, or together with the other,
and they may be released in either order.

7.2 Core reset
--------------

``tag_out_valid`` is 0 from the first rising edge of clk_core after
``rst_core_n`` falls. A tag on the east pins when the reset falls stays there
until that edge. All tags in flight and all tags sampled while the reset is
low are lost.

Cycles are counted from the release. Cycle n starts at the rising edge E_n of
clk_core, and E_0 is the first edge that samples ``rst_core_n`` high, at
least a recovery time after it rises. The synchronized core reset goes high
after E_1, so cycle 1 is the first cycle out of reset. The first tag accepted
is the one on the west pins in cycle 1, sampled at E_2. It appears on the
east pins in cycle 5.

The core side of the crossing is seen by the ring node through a two-flop
synchronizer. A packet whose request point comes while the core is in reset
is answered 0x03, and so is a packet whose access a core reset overlaps
before its status byte. Count the clk_ring edges after E_1. A packet whose
request point comes at the first or second of them is also answered 0x03. At
the third either outcome is allowed, and from the fourth on the access is
performed. Registers hold their reset values after the release, and the
twiddle table keeps its contents.

7.3 Ring reset
--------------

``ring_out_valid`` is 0 from the first rising edge of clk_ring after
``rst_ring_n`` falls, so a packet passing the node is cut. Count the rising
edges of clk_ring from the first one at least a recovery time after
``rst_ring_n`` rises, as edge 1. The node samples ``ring_in`` from edge 3 on.
If ``ring_in_valid`` is low at edge 3, a packet whose byte 0 is sampled at
edge 4 is handled normally. If a packet is in progress at edge 3, the node
drops the rest of it and forwards nothing until ``ring_in_valid`` has been
low.

An access in progress when the ring reset falls returns no status. The core
performs it once with its original data or not at all. The core domain keeps
running, and tags, windows and correlations are not affected.


8 Requests that meet
====================

Table 8 gives the outcome wherever two requests meet on one register or
resource, or states that their order is free. Ring accesses to one copy are
performed one at a time in packet order, so two ring accesses never meet each
other.

.. list-table:: Table 8. Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write to OFFSET_HIGH or DRIFT in the cycle of a tracking update
     - The ring write takes effect, and the whole tracking update (offset and
       drift) is dropped. A new generation starts.
   * - Ring write to OFFSET_HIGH or DRIFT while a tracking update is still in
       the controller
     - The update is dropped if its result falls in the cycles given in the
       specification, section 10.6, and a new generation starts.
   * - Any other generation event while a tracking update is in the
       controller
     - The update is dropped and a new generation starts. For a register-file
       event the cycles are given in the specification, section 10.6.
   * - Matched tag whose binner word has a write pending
     - The read takes the pending value, and both tags are counted.
   * - Tag that matches both the local and the remote source
     - Both counts of its bin increment in one read-modify-write, both at
       the bin of its stage-2 time, which is the corrected time.
   * - SOURCE write near a tag
     - SOURCE holds the written value from the cycle after the core cycle of
       the access. The tag path matches a tag with the values of its stage-1
       cycle and the binner with those of its stage-2 cycle, so every tag
       counted in the new generation is corrected and counted under the new
       values. The core cycle of the access is not fixed relative to the
       packet, so the order is free for tags in stage 1 between the request
       point and the status byte.
   * - Count already at 255
     - It stays at 255.
   * - TWIDDLE_DATA write while CONTROL.enable is 1
     - Refused with 0x02. The table and TWIDDLE_ADDRESS are unchanged.
   * - Ring access while the core is in reset
     - Answered 0x03, and nothing changes.
   * - Core reset during a ring access
     - Answered 0x03 if the node sees the reset before the status byte. The
       registers are at their reset values, and a TWIDDLE_DATA write may or
       may not have reached the table.
   * - Ring reset during a ring access
     - The packet is cut, so no status returns unless the status byte had
       already left the node. The access is performed once with its original
       data or not at all.
   * - Mode change during a window
     - The window is abandoned and its counts are discarded, and so is a
       closed window not yet correlated. The next window opens in a clear
       bank with the N, k and w of the new mode.
   * - Write of a window length, k or loss count that a rule refuses
     - Refused with 0x02. Nothing changes, and no generation starts.
   * - Configuration write (SOURCE, ACQUIRE, TRACK, OFFSET_HIGH, DRIFT, or
       restart) during a correlation
     - A new generation starts. The correlation is aborted without a result,
       and the window in flight is abandoned. PEAK, LEVEL, MEAN and SUM keep
       their values.
   * - Result that completes near a register-file generation event
     - The result is discarded in the cycles given in the specification,
       section 10.6.
   * - LOOP write near a result
     - A result with ``result_valid`` in cycle R is judged with valid_shift of
       cycle R - 1, and its update uses g_off, g_drift and w_trk of cycle
       R + 1.
   * - Several generation events whose new-generation pulses fall in one
       cycle
     - The generation increments once.
   * - CONTROL write with restart = 1
     - The controller returns to acquisition and a new generation starts.
       The enable bit takes bit 0 of the same write.
   * - OFFSET_LOW write, then OFFSET_HIGH write
     - The offset becomes {high, low} plus the drift step of the commit
       cycle, and a new generation starts. The OFFSET_LOW write alone changes
       nothing visible.
   * - OFFSET_HIGH write with no OFFSET_LOW write since reset or since the
       last commit
     - The last staged low word is used again (0 after reset).
   * - OFFSET_LOW read, then OFFSET_HIGH read
     - The two reads give the two halves of the offset in the core cycle of
       the low read. An OFFSET_HIGH read with no low read before it gives the
       last captured word (0 after reset).
   * - Ring write of the offset or drift near a tag
     - A tag in stage 1 after the commit sees the new value. The commit cycle
       is not fixed relative to the packet, so the order is free for tags in
       stage 1 between the request point and the status byte.
   * - Read of a value that changes near the access (STATUS, offset, drift,
       COUNTS)
     - The value of the core cycle of the access is returned. That cycle is
       not fixed relative to the packet, so either the old or the new value
       is correct.
   * - Window closes while the engine is busy
     - The window is skipped. Its bank is cleared without streaming,
       COUNTS.skipped increments, and the correlation in progress goes on.
   * - Window closes while CONTROL.enable is 0
     - Skipped and counted in COUNTS.skipped.
   * - Window offered to the engine in the cycle of a new-generation pulse
     - Not taken and not counted as skipped. Its bank is cleared.
   * - CONTROL.enable cleared during a correlation
     - The correlation is aborted without a result. No generation starts.
   * - CONTROL.enable set or cleared near a window close
     - The order is free. The window is either taken or skipped.
   * - COUNTS write in the cycle of a drop or a skipped window
     - Both counters become 0, and that event is not counted.
   * - Restart near a valid acquisition result, in the cycles in which the
       specification, section 10.6, discards the result or drops its update
     - The controller stays in acquisition, and the generation increments
       once.
   * - Tag in stage 2 in the cycle of a new-generation pulse or while no
       window is open
     - Neither counted nor dropped.
