============================================
Claystone-DMD Demodulator: Design Review
============================================

The specification was reviewed before design work by working concrete cases
through it. Each finding is listed below with its failing case, the fix now in
the specification, and the test or run that covers it. Section numbers refer
to Claystone-DMD Demodulator: Specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Noise-free CPM through the receiver: after symbol 1 the received phase
       lies at −27π/16, off the π/8 grid of the states, because nothing
       removes the tilt of 3πk/16 per symbol.
     - Serious
     - De-tilt rotator in ``mf_bank`` ahead of the matched filters, its
       phase taken from the slot number (section 3.2, and R17).
     - Model test: noise-free input decodes without bit errors. Bench:
       ordinary traffic matches the model.
   * - R2
     - The buffer word holds no index. A channel that starts on idx = 1, or
       loses a sample, decodes every later symbol on the wrong trellis.
     - Serious
     - Slot parity equals the index, and an index break or a lost sample
       leaves an empty slot to realign (sections 2.3 and 4.3).
     - Bench: start on idx = 1, a repeated idx and a lost second sample in
       mid-stream, with later windows correct.
   * - R3
     - ``rst_core_n`` low for 5 ns between clk_dec edges clears the write
       pointer unseen by the read side, which then reads 23 words of a
       16-word FIFO. A longer pulse passes a mixed Gray value, and
       ``llr_valid`` stays high during the reset.
     - Serious
     - The FIFO pointers are cleared only by the handshake of R16, never at
       a reset pin, so a pulse of any length empties both pointers together
       (section 6.1).
     - Bench: each reset alone, short and long pulses, in mid-transfer, then
       an access in the first cycle after.
   * - R4
     - ``rst_dec_n`` falls after the decoder took beats 0 to 30 of a window.
       After the release it receives beats 41 to 63 without ``llr_first``,
       and the window counts as delivered.
     - Serious
     - The merge drops the rest of the window, counts it as skipped and
       restarts at a first beat (section 6.3).
     - Bench: each reset at beat 30 of a window, and the next window arrives
       whole with ``llr_first``.
   * - R5
     - Overflow from offset 10 of window w+1, longer than 64 symbols: w never
       becomes ready, holds the buffer, and the channel discards everything
       until reset. A run ending at slot 64w+5 lets w decode six stale
       warm-up words.
     - Serious
     - Readiness follows the symbol count, and any break in the 112-slot
       span skips the window (sections 4.2 to 4.4).
     - Bench run ``overflow``. Under the buffer-full rule the first discarded
       slot is always 64 × w_old + 1024, a span start, so an overflow cannot
       start at offset 10 or 40. The run asserts this, and covers the case
       with overflows of 74, 40 and 5 symbols that end at offset 10 of the
       next window, inside a span and inside a forward warm-up. Decoding
       resumes and the counters match. Two more overflows fill the buffer
       at 20 Msym/s and at a random pace, and must start at the same slot.
   * - R6
     - Framing errors and a disable leave windows decoded across a gap or
       orphaned, and a receive-path clock gate on the enable would hide the
       packet that enables the channel again.
     - Serious
     - One break rule for overflow, framing errors and disable. Input
       register, packet decoder and ``cfg_regs`` outside the gate (sections
       2.1, 4.3 and 4.5).
     - Bench: disable in mid-window and enable again, a double ``sym``
       marker, a repeated idx.
   * - R7
     - A die-wide staggered spare grid of 100 × 90 µm reaches 64 to 94 µm
       from the edge of an 80 µm pin channel and misses a 40 µm channel half
       the time, leaving points 119 µm from any spare.
     - Serious
     - Spares laid by row band, with centre lines in channels, points moved
       off macros, and denser fields at the two change sites (section 9.5).
     - Floorplan check in CI: coverage of each spare type over the real rows,
       seen to fail with one cluster removed.
   * - R8
     - The instance budget counted synthesis cells only. With ties, clock
       tree, repair and spares added and ``llr_calc`` recounted, the nearest
       count to 33,000 placed is FB_UNITS = 1, which moves a forward-metric
       SRAM onto the south middle where the LLR pins were. A third unit would
       idle.
     - Serious
     - Budget counted as placed instances, FB_UNITS chosen between 1 and 2 by
       trial count, clk_dec island in the south gap nearest the middle for
       either count (sections 1.2, 8.5 and 9.2).
     - Trial synthesis counts for 1 and 2 units (section 8.6), which chose
       FB_UNITS = 1, and run place_01 of that count.
   * - R9
     - With balanced clocks, the flops beside the SRAM pins miss A_DIN hold
       by about 0.66 ns at slow and 0.25 ns at fast, which needs 900 to
       1,800 delay cells in the pin rows.
     - Minor
     - SRAM clock pins about 0.7 ns ahead of their flops at slow (sections
       7.2 and 8.3).
     - Routed run: hold at the SRAM pins at both corners, with the delay
       cells counted.
   * - R10
     - The longest read bus is about 2.9 mm, so two pipeline stages cannot
       keep each leg under 1 mm.
     - Minor
     - Three read-bus stages after the bank multiplexer for up to 3 mm
       (sections 2.4 and 9.2).
     - Placed run: read-bus stage lengths and slack.
   * - R11
     - A unit that waits for its ACS array to finish before taking the next
       window pays the read latency every time, about 190 cycles a window.
     - Minor
     - The unit is free two cycles after its last read and starts the next
       window a cycle later, 178 cycles a window, with the owner carried down
       the read pipeline (sections 2.4 and 4.1).
     - Bench: saturated workload at 40 Msym/s or more, with at most 180
       cycles per window. The workload run measured 50.3 Msym/s.
   * - R12
     - Four reads sent while the output is held back have nowhere to wait,
       and the input cannot stall.
     - Minor
     - One read outstanding per channel, later ones dropped and counted,
       channel 0 first on a tie (Ports and Registers, sections 4 and 5).
     - Bench: reads under back-pressure on both channels.
   * - R13
     - A clip write in mid-window clips one window at two levels, and an
       inversion write between a symbol's samples conjugates half a symbol.
     - Minor
     - L latched at each window's first beat, range 1 to 31. In rev A1 a
       second spare flop per channel holds the inversion of a symbol's first
       sample for its second, so that a write applies from the next symbol
       (section 10.1, and Ports and Registers, section 4.1).
     - Bench: clip write in mid-window. Rev A1 test=respin: ``INVERT``
       written between symbols and between a symbol's samples, and in an
       inverted epoch beside a lost second sample and orphans, against the
       model.
   * - R14
     - A matched-filter output of −128 negated in 8 bits stays −128, so the
       strongest branch gets the weakest metric.
     - Minor
     - Matched-filter outputs saturated to ±127 (sections 2.4 and 3).
     - Model and bench: saturating input.
   * - R15
     - A beat in the first cycle after ``rst_core_n`` rises is lost
       silently, and a lost ``sym`` beat counts a framing error after every
       reset.
     - Minor
     - Dead time stated in cycles, and pairing restarts at the first ``sym``
       beat without an error (section 6.4).
     - Bench: an access in the first cycle after each reset ends.
   * - R16
     - ``rst_dec_n`` falls just before a clk_core edge while the merge sends
       beat 30 of a window. The FIFO's write side clears at once, so its full
       flag changes inside the setup window of the merge, ticket and
       reversal-read flops, which are not in reset, and the output can hang
       or mix windows. ``rst_core_n`` alone drops ``llr_valid`` at any point
       of a clk_dec cycle, outside the 3.6 ns output delay. With the
       handshake below, ``rst_core_n`` falling inside the setup window of a
       clk_core edge while the merge writes still cleared the merge and the
       hold flag under the FIFO memory and write pointer, which have no
       reset, so one stale or corrupt word could be offered before the read
       side stopped.
     - Serious
     - Each pin resets its own domain only. The FIFO pointers have no reset
       and are cleared by a synchronized hold and acknowledge handshake, in
       which each side stops on its own clock edge, and ``llr_valid`` falls
       on a clk_dec edge (section 6). The FIFO's write side has no
       asynchronous reset. It registers each word, stops on the core reset
       taken through a synchronizer, and publishes its pointer two edges
       after a store, so a word taken at the reset edge is never published
       (section 6.1).
     - Bench runs test=reset_core and test=reset_dec (each reset at beat 30
       and on a stalled beat, short and long, with long pulses falling
       0.1 ns before an edge of the other clock): every ``llr_*`` output
       changes only at a clk_dec edge, the drain and dead times of section
       6.4 hold, and the next window arrives whole. Both runs also pulse
       each pin alone, and reset_dec both pins together, a second time 1 to
       9 edges after the first release. test=hazards resets the core while a
       unit reads. The four-state reset check, with each reset
       alone in mid-traffic.
       The FIFO reset check, with pulses of either pin up to 0.6 ns before
       an edge of its clock, a corrupt word offered at the core reset edge,
       and the memory write enable required to change only on clk_core
       edges.
   * - R17
     - An epoch that opens on a symbol in the second pair of the
       four-symbol tilt period, or a count two slots behind after two or
       three whole symbols are lost, de-tilts every later sample π/16 off
       the state grid. The index gives the symbol number only modulo 2.
       Over 40,000 symbols of the reference model this costs a bit error
       rate of 4.3·10\ :sup:`−3` without noise and 6.4·10\ :sup:`−2` at an
       Eb/N0 of 12 dB, against 0 and 3.5·10\ :sup:`−4` on the grid. A
       single lost symbol is already realigned by the index break.
     - Serious
     - The second sample's ``idx`` carries the pair bit, so the count
       follows the symbol number modulo 4. A pair break drops the symbol,
       leaves three empty slots and realigns (section 2.3, and Ports and
       Registers, section 2.1). The down-converter must adopt the pair bit
       (Integration Notes, section 8).
     - Model test ``test_detilt.py``: error rates with and without the
       pair bit, noise-free and at 12 dB, each start phase, and losses of
       one to three symbols. Bench: the framing run starts channel 1 on
       symbol 3, and each channel loses two symbols where the pair break
       reports the last slot of a window's span, against the model.
       test=hazards plays epochs that start on symbols 1 to 3 and lose two
       and three symbols, against the model.
   * - R18
     - A sample lost at slot 1000 breaks the spans of windows 14 and 15.
       Both are skipped, and window 16 opens with ``llr_first`` exactly as a
       consecutive window does. The decoder receives 128 beats fewer with no
       sign at the ports, counts its codewords wrongly and fails on good
       codewords until it finds frame alignment again.
     - Serious
     - A marker beat (type 1, first flag set) ahead of the channel's next
       window carries the number of windows skipped since its previous
       window, saturating at 2047, and a restart flag for a new epoch, a reset
       of the LLR FIFO or a saturated count. A window cut by a reset counts as
       skipped (section 5.1, and Ports and Registers, section 3.3). The count
       also covers windows skipped while the buffer is full during a decoder
       stall of any length (section 4.4).
     - Model tests: markers after a lost sample, an epoch that starts on
       idx = 1, an overflow of 1,100 symbols, a disable with a dropped window,
       FIFO resets with a cut window, and the saturation. Bench: the framing
       run skips windows in mid-stream, and the vectors list the marker
       expected before each window. test=hazards checks the marker ahead of
       the next window after a lost sample at symbol 100 and at symbol 1000,
       and test=long_stall checks that the first window after each 3.6 ms
       stall announces every window skipped in it.

Flow review of releases 1.0.2 and 1.1
=====================================

The flow of releases 1.0.2 and 1.1 was reviewed before it was built, in the
same way. R19 and R22 concern release 1.1, whose trees are not yet in the
flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A clock network of about 1,170 eight-sink clusters driven by
       ``sg13g2_buf_8`` or ``sg13g2_buf_16``, as both the stock tree and the
       own tree's local trees build them, draws about 33 or 46 mW on the
       typical Liberty, over the 30 mW goal of release 1.1.
     - Serious
     - Cluster drivers limited to ``sg13g2_buf_2`` and ``sg13g2_buf_4``,
       with their clock pin slew checked; trees compared on placed clock
       power as well as timing.
     - Budget derived in the specification, section 8.8, from the stock
       tree's breakdown (run power_01). Trees: open, release 1.1 work.
   * - R20
     - A rev A1 ECO that extracts its routed database to time its own
       paths, then routes a fix, stops with DRT-1010, since extraction
       rewrites the wires.
     - Serious
     - The ECO writes a candidate database, and a session of its own
       extracts and times a copy of it at each corner in each mode
       (``flow/eco_extract.tcl``, ``flow/eco_timing.tcl``); the ECO's own
       session keeps the candidate as routed and adds the fix to it.
     - Rev A1 ECO run record, run eco_14.
   * - R21
     - ``flow/place.tcl`` ends with ``optimize_mirroring``, the pass that
       takes nets in address order, so two checkouts at paths of different
       lengths differ from placement on and no later stage can repeat.
     - Serious
     - Mirroring in the order of names (``flow/mirror.tcl``) in the
       placement and both clock tree scripts.
     - Run place_08 (placement step by step in two checkouts); builds at
       paths of different lengths with equal digests through the closing
       round, run paths_01; the release run with both sign-offs is still
       to come.
   * - R22
     - Power goals placed in the configurations while ``make signoff``
       still builds release 1.0.2 make it fail on ``clock_power_mw`` 60.24
       against 30.
     - Minor
     - Goals enter with the commit that makes the new flow the default; the
       record check fails until the ``--record`` build.
     - Open: release 1.1 work, not started.
