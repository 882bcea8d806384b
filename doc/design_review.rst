.. ------------------------------------------------------------------
.. design_review.rst    review findings on the choshi-TSYNC plan
.. ------------------------------------------------------------------

==========================
choshi-TSYNC Design Review
==========================

The plan of choshi-TSYNC was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Each fault is kept below with its failing case, its severity, the fix now in
the specification and the test or run that covers it. DR1 to DR12 come from
that review. DR13 to DR17 were found on a second reading of the fixed plan. DR18
to DR21 come from a review of the source masks of release 1.1, made on the
requirements and the changed specification and Ports and Registers alone.
DR22 and DR23 were found in the plan of the two-lane derivative before its
layout began. DR24 to DR34 come from one review of the derivative's
floorplan, made on the requirements, the derivative's section of the
specification (section 15), its settings, its pin table and the record and
pictures of its placement (R23 and R24), by a reviewer who had no part in
that floorplan. DR35 to DR37 are faults of the RTL of every release,
shown at the ports of releases 1.1 and 2.0 by checking them against the
specification and Ports and Registers after release 2.0. Releases 1.1 and
2.0 carry the fix, and release 1.0 keeps the faults.

The last column names model tests by their place in ``model/test_model.py``,
bench runs by their ``+test`` argument, and flow stages by their make
target. Every bench run checks each tag at the east pins. The runs workload,
lock, first, drift and registers also compare the result registers with the
reference model bit for bit.

Table 1 lists the findings.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A second transform of the same kind ran on bit-reversed data, so for
       N = 4 with local [1, 0, 0, 0] and remote [0, 1, 0, 0] the real parts
       came out [0, 0, 2, 2] instead of [0, 0, 0, 4].
     - high
     - Forward decimation in frequency (natural in, bit-reversed out), inverse
       decimation in time (bit-reversed in, natural out), both forms in each
       lane.
     - ``model/test_model.py::test_four_point_delay``,
       ``model/test_model.py::test_known_delay_8``,
       ``model/test_model.py::test_known_delay``,
       ``model/test_model.py::test_numpy_agreement``, ``+test=workload``,
       ``+test=lock``
   * - DR2
     - With hash columns taken by bit index mod 3, Z[2] and Z[2046] fell in
       one bank, and 292 of 1,023 separation pairs collided at 2,048 points.
     - medium
     - Bit 0 takes the column (1,0) and bits 1 onwards repeat (0,1), (1,0),
       (1,1). The separation pass handles one pair per cycle, which reads two
       banks and writes two.
     - ``model/test_model.py::test_bank_conflicts``,
       ``model/test_model.py::test_bank_columns``, and the bit-exact full
       correlations of ``+test=workload`` and ``+test=lock``. No assertion
       on the bank ports exists in the RTL.
   * - DR3
     - An acquisition update landed 12,500 cycles into the next 2,048-point
       window, whose result then reached a controller in tracking and read
       index 2,047 as 1,791 bins.
     - high
     - A mode change abandons the window in flight and opens the next in a
       clear bank. Windows carry N, k and a generation, stale results are
       discarded, and window minima are enforced.
     - ``model/test_model.py::test_tracking_loop``, ``+test=workload``
       (tracking windows from the mode change), ``+test=lock`` (windows at
       the one-lane minima, shorter windows refused), ``+test=drift`` (loss
       of lock and new acquisition), ``+test=registers`` (generation
       events)
   * - DR4
     - With k = 17 in acquisition and k = 8 in tracking, a residual of
       +100 ns wrapped to -31.07 ns and the loop settled 131 ns wrong while
       reporting lock.
     - high
     - Writes with k_acq above k_trk + 6 are refused, and the acquisition
       range is stated.
     - ``model/test_model.py::test_config_rules``, ``+test=lock``
       (acquisition residual of more than 60 tracking bins, writes past
       k_trk + 6 refused)
   * - DR5
     - round(1.0 x 2^15) wraps to 0x8000, which is -1.0, and negated every
       butterfly of the span-1 pass.
     - medium
     - The angles 0 and pi/2 are fed to the multiplier as the exact constants
       (32768, 0) and (0, 32768) on its 17-bit operand, which gives the same
       result as a bypass. The table holds m = 1 to 255.
     - ``model/test_model.py::test_bypass_is_exact``,
       ``model/test_model.py::test_twiddle_symmetry``, ``+test=workload``,
       ``+test=lock``
   * - DR6
     - The binner banks were never cleared, so the first correlation after
       power-up was noise with a mean near 33 M, and old counts added a false
       peak at lag 0 after a core reset.
     - medium
     - Both banks are cleared after the core reset is released, and
       STATUS.ready shows when counting starts.
     - ``+test=first`` (core reset inside a correlation, then the first
       correlation after the reset), ``+test=reset_both`` (STATUS.ready at
       the first window)
   * - DR7
     - A ring reset cleared the request after the core's first synchronizer
       flop had caught it, and the core wrote zero to register 0.
     - high
     - Four-phase handshake, hold registers without reset loaded only while
       idle, request withdrawn on core reset, core acting only on a rise from
       low, and ``rst_core_n`` of at least 160 ns.
     - ``+test=reset_ring``, ``+test=reset_core``, ``+test=reset_both``,
       ``+test=registers``
   * - DR8
     - An asynchronous reset cleared the 55 stage-4 bits with skew before the
       neighbour's capture edge, and after a ring reset a node took the tail
       of a packet for a header.
     - medium
     - Port registers change only at a clock edge in reset, a copy in core
       reset accepts no tag, and a node waits for ``ring_in_valid`` low after
       its reset.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
   * - DR9
     - The north row with the twiddle table upright needed 1,848 um, which
       the 52% outline reaches only with 581,000 um2 of cells or more.
     - high
     - The twiddle table stands turned (R270) at the east end of the north
       row, and the south row becomes the widest at 1,589 um.
     - ``make floorplan``, ``make check`` (flow/check_floorplan.tcl)
   * - DR10
     - With empty pockets beside the rows, the lane band ran at 63% in its
       most congested region at 52% overall.
     - medium
     - The FFT sequencer and peak search fill the pocket east of the middle
       row, and the register file and ring node the pocket east of the south
       row.
     - ``make place`` (placement and its congestion report)
   * - DR11
     - At the fast corner the abutted hop is about 0.23 ns, so a stage 1
       clocked 0.2 ns later than the neighbour's stage 4 failed hold, which
       no single-copy sign-off sees.
     - medium
     - Stage 1, stage 4 and the scan chain ends share one branch within
       0.1 ns, and port delays have a minimum of 0 from the mean clock
       arrival.
     - ``make abutment`` (two copies from the Liberty models and the LEF, at
       slow and fast in both modes). It has not run on the models of a
       routed macro yet.
   * - DR12
     - A scan chain ending on a clk_ring register met a clk_core register in
       the next copy, the drift could overflow at large k, and nothing stopped
       the engine for twiddle loading.
     - low
     - Chains start and end on clk_core registers, the drift saturates, and
       an enable bit gates the engine with twiddle writes refused while set.
     - ``make check`` (chain ends and lockup latches),
       ``model/test_model.py::test_drift_saturation``, ``+test=drift``
       (drift at both limits, TWIDDLE_DATA refused while enabled),
       ``+test=registers``
   * - DR13
     - The k = 0 product of the separation pass, the product of the two
       total counts, set the scaling of the whole 16-bit block and rounded
       away the products that carry the peak.
     - high
     - Position 0 is written 0 and its product kept as the mean level, and
       the separation operands are normalized by the largest magnitude
       outside k = 0.
     - ``model/test_model.py::test_separation_keeps_peak``,
       ``model/test_model.py::test_exponent_and_mean``, ``+test=workload``,
       ``+test=lock``
   * - DR14
     - With k_acq = 14, k_trk = 8 and w_acq = 20, a drift of 14.4 ppm moved
       the offset by 67.5 ns (264 tracking bins) before the first tracking
       window, so tracking locked on an alias.
     - high
     - The uncorrected drift is stated as at most 2^-3 ps per cycle, and
       writes that break the drift rule (C = 15,000 cycles at two lanes,
       30,000 at one) are refused.
     - ``model/test_model.py::test_config_rules``, ``+test=registers``
   * - DR15
     - An offset written over the ring during a correlation was followed by
       that correlation's result, measured against the old offset, which the
       loop added on top and reported as lock.
     - high
     - Every write to offset, drift, a source or a k starts a new generation,
       which aborts the correlation and abandons the window.
     - ``+test=registers`` (offset written during a correlation, the stale
       result never shows)
   * - DR16
     - A write packet had its status byte right after its data, so the status
       passed the node before the crossing could return a result.
     - medium
     - The write packet carries eight bytes of room after the data and the
       status after the room.
     - ``+test=registers`` and every other bench run, which read the
       status of each write at byte 14
   * - DR17
     - A scan pattern that loaded 0 into a reset synchronizer flop asserted
       the synchronized reset at capture, which cleared the clk_core or
       clk_ring registers and lost the pattern.
     - medium
     - Every pattern loads 1 into both flops of each reset synchronizer with
       the reset pins high, as stated in the Integration Notes, section 5.
     - ``make scan-sim`` on the placed database: with both synchronizer
       flops loaded with 1 no flop sees a reset at capture, and a 0 in the
       core synchronizer clears the 537 clk_core flops, as stated.
   * - DR18
     - Software written for release 1.0 writes SOURCE with 0 in bits 29 to
       16 (local 2, remote 3 as 0x00000302). Release 1.1 takes that as masks
       of 0, so every tag is corrected and counted on both sides, and the
       copies east of it receive shifted tags.
     - high
     - None in the logic, because the change fixes the sense of the masks
       and their reset value. Ports and Registers, section 4.2, states that
       such software must write 0x3F into both masks, and ID tells the
       releases apart.
     - ``+test=masks`` (reset values, every SOURCE bit written and read,
       each mask at 0)
   * - DR19
     - With overlapping match sets (both masks 0, or a local mask of 0) a
       tag enters both histograms, so the correlation holds an
       autocorrelation peak at lag 0 and the loop settles there.
     - medium
     - Ports and Registers, section 4.2, states that the correlation needs
       match sets that do not overlap. No write rule refuses them, because
       the change asks that a tag matching both counts in both.
     - ``+test=masks_workload`` (case masks_a with overlapping sets and
       masks_b with both masks 0, results bit for bit)
   * - DR20
     - The cycle from which a written SOURCE applies was not stated, so a
       tag in stage 1 one cycle after the access could be corrected by one
       build and left unchanged by another, and still be counted as remote.
     - medium
     - Ports and Registers, Table 8, now states that SOURCE holds the value
       from the cycle after the access, that the tag path uses the values
       of a tag's stage-1 cycle and the binner those of its stage-2 cycle,
       and that the order is free between the request point and the status
       byte.
     - ``+test=masks`` (tags every cycle across a SOURCE write follow the
       old or the new rule and switch once)
   * - DR21
     - The drop fraction ``(2r - 1) / (2r)`` was given for any sustained
       rate, but bursts of 700 matched tags with 500 idle cycles drop 346 a
       burst, not about 100, and COUNTS.drops saturates at 255.
     - low
     - The fraction now holds only while the FIFO never runs empty, and the
       saturation from the 517th tag after an idle binner is stated.
     - ``+test=masks`` (exact drop counts for bursts under masks, checked
       against the model's drop calculation). The saturation of the drop
       counter under masks is not tested.
   * - DR22
     - The plan let the nets that leave the lane band cross the middle row
       over FFT banks 2 and 3 on Metal5. Metal5 runs east to west and the
       banks block Metal1 to Metal4, so the crossings have only the channel
       and the east pocket, and a 100 um channel holds about 300 of the
       plan's 440 crossing nets (R3 overflowed 535 times).
     - high
     - Both FFT channels of the derivative are 180 um, sized from the Metal2
       and Metal4 tracks of 440 crossing nets at 80% use (specification,
       section 15.4).
     - R24: 263 nets crossed the middle row, the global route at placement
       had no overflow, and the congestion map has no routing cell over
       capacity there. R25 and R28: no overflow after the tree and no
       router marker.
   * - DR23
     - The plan's antenna fix gave the SRAM input pins a gate area, but the
       kit's SRAM views already have one (0.20085 um2 on each input of the
       two-port bank), so it changed nothing. The strict deck marks the net
       into ``u_fft/u_fft_bank1`` at 270.8 because it leaves out a diode that
       only a higher metal joins.
     - medium
     - The strict deck is an own check of every release
       (``make antenna-strict``), failing above a ratio of 220, and runs on
       every new layout. The derivative's clock ECO places a diode at
       each SRAM input of ``l2/antenna_pins.txt``, the inputs that the deck
       marked over its bar on R28. Release 1.x's repair stage places one
       at each SRAM input of ``flow/antenna_pins.txt``, the input that the
       deck marked over its bar on R20.
     - ``make antenna-strict`` on R20's GDS fails on the 270.8 net (run
       record "Strict antenna check on R20's GDS"). It passed on R25 and R27
       (highest ratio 202.1) and failed on R28 (244.9 and 220.1, a tie-low
       net into FFT bank 1 and an address net into binner bank 1). It
       passed on R30 with four diodes and no marker, and on R31, which keeps
       the diodes of the two nets over the bar, with two twiddle inputs
       standing at 207.3 and 203.4 (run record "R28
       to R31"). It passed on R35, release 1.0 with a diode at the 270.8
       net, with three SRAM inputs standing at 200.1 to 208.4 (run record
       "R35 and R36").
   * - DR24
     - The tag band was sized at equal cell density, not from its routing
       demand. At 147.6 um its horizontal layers stood at 0.82 of capacity
       on average in R24's global route (0.94 at the 90th percentile),
       against 0.64 in the lane band, with about 300 nets across every
       vertical cut of the band.
     - high
     - None in R25. A trial with the tag band of release 1.x (171.6 um)
       placed to the same mean usage (0.82) and 4 overflows, because the
       placer fills either band to the same density, so the height alone
       does not relieve it.
     - R25 and R28 routed with no overflow and no router marker after the
       tree. R26 (trial placement at 171.6 um) measured the usage, and R29
       showed that the SRAM straps take none of it (DR28).
   * - DR25
     - The twiddle table's 186 pins face west on Metal2, and 106 of them lie
       beside bank 1, across a 30 um gap of keep-outs with about 91 free
       vertical tracks. R23 overflowed at that corner.
     - medium
     - None. Moving the table to the east core edge would need a change of
       the release 1.0 floorplan script, which the derivative runs
       unchanged, and no run has met congestion there since R24.
     - R24 and R25: no overflow there at placement or after the tree, and
       no router marker.
   * - DR26
     - The derivative's pin pairs lay at 202.44 to 343.14 um at 2.10 um,
       against 200.34 to 369.18 um at 2.52 um in release 1.x, while its
       specification said the pin order was that of release 1.x.
     - medium
     - Section 15.1 now says that the order of the pins is release 1.x's and
       their offsets are the derivative's own, in ``views/l2/pin_order.csv``.
     - The floorplan stage's comparison with ``views/l2/pin_order.csv``
       (R24, R25, R28, R31). R26 showed that a tag band of 171.6 um gives
       exactly the offsets of release 1.x. The offsets stay the derivative's own,
       because that band raised the insertion delay by 0.15 ns, and the
       Integration Notes, section 11, tell the chip that a tag router
       serves one kind of copy.
   * - DR27
     - No insertion-delay budget was derived for the larger outline, whose
       far tag-band corner lies about 1,041 um east of the clock pin against
       926 um in release 1.x, at a margin of 0.118 ns in R10.
     - medium
     - The tag band's clock is split into four segments with their own
       trunks and taps, and a clock ECO resizes the leaf drivers over
       0.22 ns of slew at slow and slows the SRAM clock buffers that lead
       the latest register by over 0.56 ns (specification, section 15.5).
     - ``make l2-own-checks`` (clock check): insertion delay at slow
       2.406 ns in R25 and R27 and 2.256 ns in R28 and R31, skew 0.619 ns,
       0.600 ns and 0.455 ns, port spread 0.182 ns, 0.081 ns and 0.077 ns.
   * - DR28
     - Metal5 over the SRAMs reads 93 to 100% used in the global route with
       no wire on it, so the east-west traffic south of the lane band has
       only the tag band, and the congestion map greyed the SRAMs.
     - medium
     - None. With the straps removed the global router still counts no
       Metal5 resources over the SRAM areas (0.926 of capacity used), so
       the straps are not the cause, and the tag band's usage is unchanged.
       The bands stay counted without Metal5 over the rows.
     - R29 (global route at placement with and without the straps, run
       record "R28 to R31", section 6).
   * - DR29
     - The grid of release 1.x was taken over without a current estimate
       for two lanes, and the locked limits hold 3% for the whole drop.
     - medium
     - The sign-off IR check and the own feed points judge the derivative's
       drop on the chip's assumed straps (Integration Notes, section 4).
     - R25, R27 and R31, the sign-off IR check with
       ``flow/checks/ir_sources_l2.toml``: 0.138% (1.65 mV) at 41.3 mW in
       R27 and 0.135% (1.62 mV) at 41.8 mW in R31.
   * - DR30
     - The derivative's outline is not in its locked limits, so no check
       holds the die area.
     - medium
     - The outline is a goal of the locked limits, a die area of at most
       2,244,500 um2, and the floorplan check holds the die to the
       settings.
     - ``make l2-check`` (R24, R25), and the goals check of the release
       sign-off on R31.
   * - DR31
     - The soft-blocked channels (61,725 um2 between their keep-outs) count
       as placeable, so the logic sits at 54.9% outside them, not 51.7%.
     - low
     - None. Release 1.x counts its channels the same way, and the tree and
       legalization use them.
     - ``make l2-check`` (R24).
   * - DR32
     - The channels are wider than the 263 measured crossings need (about
       110 um at 80% of 3.0 tracks per um), and the north channel carries
       only the north pins and the trunk.
     - low
     - None. A narrower north channel would widen the closed strip east of
       the twiddle table by the same amount.
     - R24 crossing count, R25 global route.
   * - DR33
     - The outline is 1.4964:1, not 3:2, because the height is rounded to
       rows and the width is not derived again from it. Release 1.x has the
       same (1.4935:1).
     - low
     - None. The floorplan check holds the ratio within 0.01.
     - ``make l2-check`` (R24).
   * - DR34
     - Table 30 gave release 1.x's die of an earlier commit (1,670.9 x
       1,118.9 um, against 1,676.64 x 1,122.66 um in the settings), section
       15.4 measured the north row from the core edge, and the floorplan
       report's utilization (49.8%) differs from Table 30's (51.7%).
     - low
     - Corrected in section 15.3 and 15.4, which now say that the floorplan
       check's figure, with the closed strip, is the one held to 52%.
     - Reading of section 15 against ``make l2-check`` (R24).
   * - DR35
     - With one local tag in bin 100 and no remote tag in a 2,048-point
       acquisition window, the result had index 0, level 8,720, SUM 131,206,
       MEAN 0 and was valid, and the controller entered tracking. The empty
       half of the spectrum holds only twiddle residue, which the separation
       pass normalizes up to the size of a real correlation.
     - high
     - A result is valid only when its mean level is not 0 (specification,
       section 7), judged in the peak unit.
     - ``model/test_model.py::test_one_side_invalid``, ``+test=invalid`` (empty
       windows in acquisition and tracking, either side silent).
   * - DR36
     - An invalid tracking result whose update a DRIFT write dropped left
       STATUS.locked at 1 (0x00000207), because locked was set only where an
       update applied.
     - medium
     - locked takes the next tracking bit and the next PEAK valid bit at
       each acceptance and mode change.
     - ``+test=invalid`` (dropped update).
   * - DR37
     - With loss count 15 and eight invalid results, a LOOP write with loss
       count 7 left tracking on until the 4-bit invalid count wrapped round
       to 7.
     - medium
     - Tracking ends when the invalid count reaches or passes the loss count.
     - ``model/test_model.py::test_loss_count_lowered``, ``+test=invalid`` (lowered
       loss count).
