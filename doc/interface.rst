===============================================
Claystone-DMD Demodulator: Ports and Registers
===============================================

1 Ports
=======

The block has one input interface per channel on clk_core, one LLR output
stream on clk_dec, and clock, reset and scan pins. All ports are listed below
in the order of the module header, with c = 0 or 1 for the channel.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 140 MHz core clock
   * - ``clk_dec``
     - in
     - 1
     -
     - 125 MHz decoder clock, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``rst_dec_n``
     - in
     - 1
     -
     - Decoder-side reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs
   * - ``ddc{c}_valid``
     - in
     - 1
     - clk_core
     - Beat valid, with no ready
   * - ``ddc{c}_type``
     - in
     - 1
     - clk_core
     - 0 for a sample, 1 for a configuration packet
   * - ``ddc{c}_sym``
     - in
     - 1
     - clk_core
     - First sample of a symbol
   * - ``ddc{c}_idx``
     - in
     - 1
     - clk_core
     - Index of the symbol on its first sample, pair bit on its second
   * - ``ddc{c}_i``, ``ddc{c}_q``
     - in
     - 10, 10
     - clk_core
     - Sample I and Q, or packet fields
   * - ``llr_valid``
     - out
     - 1
     - clk_dec
     - Beat valid
   * - ``llr_ready``
     - in
     - 1
     - clk_dec
     - Decoder ready
   * - ``llr_data``
     - out
     - 12
     - clk_dec
     - Two LLRs, or read data
   * - ``llr_chan``
     - out
     - 1
     - clk_dec
     - Channel of the beat
   * - ``llr_type``
     - out
     - 1
     - clk_dec
     - 0 for LLRs, 1 for a read response or a marker
   * - ``llr_first``
     - out
     - 1
     - clk_dec
     - First beat of a window, or a marker when ``llr_type`` = 1

Pin timing is given in Claystone-DMD Demodulator: Specification, section 8.1.

2 Input beats
=============

A beat of channel c is a rising clk_core edge with ``ddc{c}_valid`` = 1. The
input has no ready, and every beat is taken except in the dead times of the
specification, section 6.4. The two channels are independent.

2.1 Samples
-----------

A beat with ``ddc{c}_type`` = 0 carries one sample, with I and Q as signed
10-bit values. The down-converter numbers the symbols of each channel's stream
N = 0, 1, 2 and so on, in step with its carrier phase reference as stated in
Claystone-DMD Demodulator: Integration Notes, section 8, and sends the two
samples of each symbol in order. The table below gives ``sym`` and ``idx`` of
the two samples of symbol N.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Sample
     - ``sym``
     - ``idx``
   * - First
     - 1
     - Index, N mod 2 (0 for h = 4/16, 1 for h = 5/16)
   * - Second
     - 0
     - Pair bit, ⌊N/2⌋ mod 2

Together the two bits give N mod 4, the phase of the symbol within the
four-symbol period of the de-tilt. The block learns it afresh from the first
whole symbol after every start (core reset or enable) and checks it on every
later symbol. Every written symbol takes a slot n with n mod 4 = N mod 4,
and a symbol whose pair bit disagrees with its slot is dropped. Pairing, slot
numbering and the handling of framing errors follow the specification,
sections 2.2 and 2.3, and windows follow its section 4. Samples of a disabled
channel are ignored and counted nowhere.

2.2 Configuration packets
-------------------------

A beat with ``ddc{c}_type`` = 1 is a packet for channel c's own registers, with
the fields below. ``sym`` and ``idx`` are ignored on a packet.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - ``ddc{c}_i[9]``
     - 1 for a write, 0 for a read
   * - ``ddc{c}_i[8:4]``
     - Ignored
   * - ``ddc{c}_i[3:0]``
     - Register address
   * - ``ddc{c}_q[9:0]``
     - Write data, ignored on a read

Packets of one channel take effect in beat order. A write takes effect for
the channel's next beat, except that a new epoch can start later
(specification, section 4.5), and a read samples the register at that beat's
edge. Packets are decoded whether or not the channel is enabled.

3 Output beats
==============

3.1 Handshake
-------------

A beat transfers at a rising clk_dec edge with ``llr_valid`` and ``llr_ready``
both 1. ``llr_valid`` never depends on ``llr_ready`` within a cycle. Once
``llr_valid`` is 1, it and every ``llr_*`` output hold until the beat
transfers. The one exception is a reset. ``rst_dec_n`` low drops
``llr_valid`` at once, and ``rst_core_n`` low drops it at a later clk_dec edge
(specification, section 6.4). The beat on offer is then withdrawn and never
repeated.
``llr_ready`` may change in any cycle and is ignored while ``llr_valid`` is 0.

3.2 Beat formats
----------------

The three kinds of beat are encoded as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Output
     - LLR beat
     - Read response
     - Marker
   * - ``llr_type``
     - 0
     - 1
     - 1
   * - ``llr_chan``
     - Channel of the window
     - Channel of the read
     - Channel of the window that follows
   * - ``llr_first``
     - 1 on the first beat of a window
     - 0
     - 1
   * - ``llr_data[11]``
     - LLR of bit 1 of the symbol, bit 5
     - Register value, bit 11
     - Restart flag
   * - ``llr_data[10:6]``
     - LLR of bit 1 of the symbol, bits 4 to 0
     - Register value, bits 10 to 6
     - Skip count, bits 10 to 6
   * - ``llr_data[5:0]``
     - LLR of bit 0 of the symbol
     - Register value, bits 5 to 0
     - Skip count, bits 5 to 0

The symbol is u = 2·b1 + b0 in natural binary. Each LLR is a 6-bit two's
complement value, positive when the bit is more likely 1, and clipped to the
range −(L+1) to L in rev A0 and −L to L in rev A1, where L is the window's
clip level. A window is 64 consecutive LLR beats of one channel in symbol
order, with no other beat between them, although ``llr_valid`` may be low
between them. A read response is a single beat, with the register value
zero-extended to 12 bits.

3.3 Markers
-----------

A marker tells the decoder where a window stands in the channel's symbol
stream when it does not simply follow the channel's previous window. It is a
single beat placed immediately before the first beat of the window it
announces, with no other beat between them, although ``llr_valid`` may be low
between them. It is sent when the skip count or the restart flag is not zero,
and the windows of a channel that follow one another without a skip carry no
marker.

The skip count is the number of windows of the channel counted in
``WINDOWS_SKIPPED`` since the channel's previous window was sent, whole or cut
short by a reset, or since the core reset for the first window. It covers windows skipped for a
break, including those whose symbols were discarded while the buffer was full
during a decoder stall of any length, windows dropped by a disable, and a
window cut short by a reset of the LLR FIFO. A count above 2047 is sent as
2047 with the restart flag set.

The restart flag is set when any of the following holds for the window.

* It is the first window of its channel's epoch, which starts at an enable or
  after the core reset.
* The LLR FIFO was reset, by either reset pin, since the channel's previous
  window was sent.
* The skip count saturated.

With the restart flag at 0, the window's first symbol lies exactly 64 × (count
+ 1) slots after the first symbol of the channel's previous window, which is
that many symbols unless a run of four or more whole symbols was lost between
them (specification, section 2.3). The decoder thus keeps its codeword
alignment by inserting 64 beats of zero LLRs for every skipped window. With
the flag at 1, the position is unknown and the decoder must find frame
alignment again. Beats of a window cut short by a
reset belong to a skipped window and are discarded by the decoder. Note that
the first window of each channel after the core reset is always announced by a
marker with the restart flag set.

4 Registers
===========

Each channel has its own register set, reached only by that channel's
packets. The addresses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 9 22 14 9 46

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``
   * - 0x1
     - ``CLIP``
     - RW
     - 31
     - Bits 4:0, clip level L from 1 to 31. A write of 0 is ignored.
   * - 0x2
     - ``INVERT``
     - RW in rev A1
     - 0
     - Rev A1: bit 0 conjugates the channel's samples (section 4.1). Rev A0:
       reads 0, writes ignored.
   * - 0x3
     - Reserved
     - RO
     - 0
     - Reads 0
   * - 0x4
     - ``SYMBOLS``
     - RO
     - 0
     - Symbols written into the sample buffer
   * - 0x5
     - ``WINDOWS_DONE``
     - RO
     - 0
     - Windows whose 64th beat entered the LLR FIFO
   * - 0x6
     - ``WINDOWS_SKIPPED``
     - RO
     - 0
     - Windows skipped for a break, dropped by a disable, or cut by a reset of
       the LLR FIFO. Each is also counted in the skip count of the channel's
       next marker (section 3.3).
   * - 0x7
     - ``SYMBOLS_DISCARDED``
     - RO
     - 0
     - Symbols discarded because the buffer was full
   * - 0x8
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - Orphan samples after the epoch's first ``sym`` beat, lost second
       samples, index breaks, and pair breaks except that of the symbol that
       starts the count
   * - 0x9
     - ``READS_DROPPED``
     - RO
     - 0
     - Reads dropped because one was waiting, and held responses dropped by a
       reset of the LLR FIFO
   * - 0xA to 0xF
     - Reserved
     - RO
     - 0
     - Read 0

Bits of the write data above a register's width are ignored, and so are writes
to read-only and reserved addresses. A write produces no response. The counters
are 12 bits wide, wrap from 4095 to 0, and are cleared only by the core reset.
Every read that is not dropped returns one response, for any address and even
while the channel is disabled. Each channel has one read outstanding, and a
read that arrives while the channel's previous response still waits in the
merge is dropped.

4.1 Spectral inversion (rev A1)
-------------------------------

Rev A1 conjugates a channel's samples ahead of the matched filters while bit 0
of its ``INVERT`` register is 1, for a down-converter with a high-side LO. Each
sample then enters the de-tilt with its 10 Q bits inverted, which gives −Q − 1
in two's complement, and with I unchanged. The bit reads back as written,
bits 11 to 1 read 0, and only the core reset clears it. A disable and an
enable leave it as it is, and packets still write it while the channel is
disabled.

The setting is taken per symbol. A symbol's first sample takes the value
held when it reaches the matched filters, and its second sample takes the
same value as the first. A write therefore takes effect from the first
sample of the next symbol, and no sample beat before the packet's beat is
affected. The outcome of a write that meets samples of the same channel is
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write of a new ``INVERT`` value
     - Outcome
   * - Between the second sample of one symbol and the first of the next
     - Both samples of the next symbol and every later one take the new
       value. This is the place the down-converter must choose.
   * - Between the two samples of a symbol
     - Both samples of that symbol keep the old value, and the next symbol
       takes the new one. The symbol is formed, written and counted as usual.
   * - While the channel is disabled
     - The new value applies from the first sample of the next epoch.
   * - At the first 3 rising clk_core edges after ``rst_core_n`` rises
     - Ignored with the rest of the beat, and ``INVERT`` keeps its reset
       value 0.
   * - While ``rst_dec_n`` is low, or at the first edge after it rises
     - Takes effect as at any other time, because the core runs on.
   * - Same value as held
     - No effect.

The LLR clip of rev A1 is symmetric, from −L to L (section 3.2).

5 Order and collisions
======================

The table below gives the outcome wherever two requests meet on one register,
resource or cycle. Where the outcome depends on internal timing that the ports
do not show, the table says which outcomes are allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Beats of both channels in one cycle, samples or packets
     - Independent. Each channel has its own input, pairing, registers and
       buffer.
   * - Packet between the two samples of a symbol
     - Pairing is not affected, and the two samples form the symbol.
   * - Write and then read of one register in consecutive or later beats of
       one channel
     - The read returns the written value.
   * - Read and then write of one register in consecutive beats of one
       channel
     - The read returns the value from before the write.
   * - Read while the channel's previous response waits
     - The read is dropped without a response, and ``READS_DROPPED`` counts
       it. A read whose beat comes after the previous response's transfer at
       the port is always answered. An earlier one is either answered or
       dropped and counted.
   * - Read while ``rst_dec_n`` is low or has just risen
     - The response is held until the merge sees the decoder reset, then
       dropped without a response and counted in ``READS_DROPPED``. The
       timing after the release is in the specification, section 6.4.
   * - Read in the first cycles after ``rst_core_n`` rises
     - Once the packet is accepted, the response waits until the LLR FIFO
       is cleared and is then delivered.
   * - Responses of both channels waiting
     - Channel 0 goes first.
   * - Response and a window at the merge
     - A response never splits a window or separates a marker from its
       window. It leaves after the window that is leaving and before the next
       marker or window, so at most one LLR beat with ``llr_first`` appears
       between a read's packet beat and its response. A response and a new
       window that both wait between windows are taken response first.
   * - Reset of the LLR FIFO after a marker and before its window's first
       beat
     - The marker may or may not reach the port. The window is announced
       again by a marker with the restart flag set, and the skip count is the
       same as in the first marker.
   * - Counter read while its events occur
     - The read returns the counter as it stands in the cycle after the
       packet's beat, and includes no event caused by that beat or a later
       one. ``SYMBOLS``, ``SYMBOLS_DISCARDED``, ``FRAMING_ERRORS`` and the
       windows skipped for a break include every event caused by a sample
       beat 9 or more cycles before the packet's beat, or 10 cycles for a
       window skipped at the last two empty slots of a pair break. A window
       skipped at the slot that an index break leaves empty is counted 9
       cycles after the beat that ends the breaking symbol, its second sample
       or the ``sym`` beat that shows that sample lost. ``WINDOWS_DONE``,
       ``READS_DROPPED`` and the windows skipped for a disable or a reset are
       exact once no window or response of the channel waits or is in
       flight.
   * - ``CLIP`` write in mid-window
     - Each window is clipped at one level, latched at its first beat. A
       window whose first beat reaches the port before the write's beat uses
       the old level. A window that reaches the port after the response to a
       later read of the same channel uses the new level. A window in between
       uses either.
   * - ``CLIP`` write of 0
     - Ignored. L keeps its value.
   * - ``ENABLE`` written 0 between the two samples of a symbol
     - A half-formed symbol is dropped without a framing error and takes no
       slot. Windows whose span has started and that are not dispatched are
       skipped and counted, dispatched windows are delivered, and later
       samples are ignored.
   * - ``ENABLE`` written 0 while a window is ready and waiting for a unit
     - The window is either delivered or skipped. Every window whose span
       started is counted exactly once, in ``WINDOWS_DONE`` or
       ``WINDOWS_SKIPPED``.
   * - ``ENABLE`` written 1 while the old epoch is still in the block
     - Samples are ignored until no unit reads the old epoch and none of its
       windows waits, at most 200 cycles with FB_UNITS = 1 and 360 cycles
       with FB_UNITS = 2 after the write, or after ``rst_dec_n`` rises when
       that is later, while ``llr_ready`` stays high. On an idle channel,
       samples are taken from the next beat. The new epoch starts at the next
       ``sym`` beat.
   * - ``ENABLE`` written with the value it holds
     - No effect.
   * - ``INVERT`` write between the two samples of a symbol (rev A1)
     - Both samples keep the old value, and the next symbol takes the new one
       (section 4.1).
   * - Windows of both channels ready in one cycle
     - Channel 0's window is dispatched and delivered first.
   * - Two units finishing out of dispatch order
     - Windows leave in dispatch order.
   * - Sample while the buffer is full
     - The symbol is discarded and counted, and every window whose span holds
       its slot is skipped.
   * - Symbol arriving in the cycle in which the oldest window finishes
       reading
     - The buffer-full test uses the state before that cycle. The ports do not
       show the cycle, so either outcome is allowed, with the counts adding up.
   * - Beat in the first cycles after ``rst_core_n`` rises
     - Ignored at the first 3 rising clk_core edges and taken from the 4th.
   * - ``llr_ready`` high while ``llr_valid`` is low or a reset is active
     - No transfer.
   * - Reset while a beat is on offer
     - ``llr_valid`` falls at once for ``rst_dec_n``, and for ``rst_core_n``
       it is 0 after the 6th rising clk_dec edge, or after the 8th when the
       synchronizers resolve late. The beat is withdrawn unless it transfers
       before.
   * - Sample on a disabled channel
     - Ignored and counted nowhere. Packets are still decoded.
   * - Counter event at 4095
     - The counter wraps to 0.

6 Resets at the ports
=====================

Each reset pin may be asserted alone, at any time and for any length. The
outcome at the ports is given below, and the mechanism in the specification,
section 6.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome at the ports
   * - ``rst_core_n`` low
     - ``ddc*`` beats are ignored. Every register and counter returns to its
       reset value, so both channels are disabled. Beats already in the LLR
       FIFO may still transfer until ``llr_valid`` falls, which is after the
       6th rising clk_dec edge or after the 8th when the synchronizers resolve
       late (the specification, section 6.4), and the rest are lost. A window
       being delivered is cut short and never completed, and held or queued
       responses are lost.
   * - ``rst_dec_n`` low
     - Every ``llr_*`` output falls at once. Samples and packets are still
       accepted, and windows are decoded and back up. The rest of the window
       that was leaving is dropped and counted in ``WINDOWS_SKIPPED``. Each
       held response, and each read that arrives until shortly after the
       release, is dropped and counted in ``READS_DROPPED``. Beats already in
       the LLR FIFO are lost without a count.
   * - Release of either
     - The dead times of the specification, section 6.4, apply. Each channel's
       first window after a reset is announced by a marker with the restart
       flag set, and a window cut by the reset never resumes.
