=========================================
Claystone-DMD Demodulator: Specification
=========================================

1 Design
========

Claystone-DMD demodulates both receive channels of the flight-test telemetry
ground receiver. Each channel carries quaternary multi-h CPM with modulation
indices alternating between 4/16 and 5/16, a 3RC pulse and two samples per
symbol, at up to 20 Msym/s. The down-converter delivers the samples already
corrected in timing and carrier phase, and the block hands two soft bits per
symbol to the LDPC decoder.

Each channel's samples are paired into symbols, de-tilted and matched-filtered
on arrival, and stored as one 64-bit word per symbol in that channel's sample
buffer. The window dispatcher hands 64-symbol windows to the forward-backward
units. A unit runs its add-compare-select array forward through the window,
keeping the forward state metrics in two 64x64 SRAMs, and then backward,
computing two max-log LLRs per symbol, which it reverses into symbol order. The
merge stage clips the LLRs and writes them, together with register read
responses, into an asynchronous FIFO that the decoder reads on its own clock.

The top module is ``demod``, implemented flat as one level. The ports, packets,
registers and the outcome of every collision seen at the ports are specified in
Claystone-DMD Demodulator: Ports and Registers.

1.1 Units
---------

The block is built from the following modules, listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Module
     - Copies
     - Clock
     - Function
   * - ``ddc_rx``
     - 2
     - clk_core
     - Input register, packet split, symbol pairing, index check, symbol count,
       channel enable
   * - ``cfg_regs``
     - 2
     - clk_core
     - The channel's registers and status counters
   * - ``mf_bank``
     - 2
     - clk_core
     - De-tilt rotator and four complex matched-filter outputs per symbol,
       saturated to ±127, one sample per cycle
   * - ``sample_buffer``
     - 2
     - clk_core
     - Four ``sram_256x64`` banks, write queue, read port with capture and
       bank select, window framing, break marks and skip counts
   * - ``window_dispatch``
     - 1
     - clk_core
     - Ready windows to free units, read-port ownership, dispatch tickets
   * - ``fb_unit``
     - FB_UNITS
     - clk_core
     - ``fb_ctrl``, ``bm_gen``, ``acs_array``, two ``sram_64x64``,
       ``llr_calc``, ``llr_reverse``
   * - ``llr_merge``
     - 1
     - clk_core
     - Output order by ticket, markers, read responses, clip to the
       channel's level
   * - ``llr_fifo``
     - 1
     - both
     - 16-entry asynchronous FIFO with Gray pointers and a two-entry output
       skid in clk_dec

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_256x64``, ``sram_64x64``, ``clock_gate``, ``sync_2ff`` and
``rst_sync``.

1.2 Number of units
-------------------

The parameter ``FB_UNITS`` of ``demod`` sets the number of forward-backward
units to 1 or 2, and the block holds 8 + 2 × FB_UNITS SRAM macros. Trial
synthesis counted both values (section 8.6) and picked FB_UNITS = 1, which is
the default of ``demod`` and of the flow. The block therefore holds 10 macros,
eight sample-buffer banks and two forward-metric SRAMs, and one unit meets the
decoding rate of both channels with a margin of 24% (section 8.4). A third
unit would stand idle, because each channel has one read port, which one unit
owns at a time. Every script and the floorplan still serve both values.

2 Input and sample buffers
==========================

2.1 Input register and packets
------------------------------

Each channel's inputs are registered beside their pins on every rising
clk_core edge. A beat with ``ddc{c}_valid`` = 1 and ``ddc{c}_type`` = 0 is a
sample and goes to pairing. A beat with type 1 is a configuration packet and
goes to the channel's packet decoder and ``cfg_regs``. Packets never affect
pairing, so a packet may fall between the two samples of a symbol. The input
register, the packet decoder and ``cfg_regs`` sit ahead of the clock gate of
the receive path, so a disabled channel still decodes its packets.

2.2 Symbol pairing
------------------

Pairing forms a symbol from a sample with ``sym`` = 1 and the next sample of
the channel, which must have ``sym`` = 0. ``idx`` holds the index on the first
sample and the pair bit on the second (Ports and Registers, section 2.1). The
table below gives the action for each sample beat.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - State
     - ``sym``
     - Action
   * - Expect first
     - 1
     - Hold the sample and its idx, expect second.
   * - Expect first
     - 0
     - Orphan. The sample is dropped and a framing error is counted, except
       before the first ``sym`` beat of an epoch, where it is dropped silently.
   * - Expect second
     - 0
     - If the pair bit equals bit 1 of the symbol's slot, the symbol is
       formed. Otherwise it is a pair break (section 2.3). Expect first.
   * - Expect second
     - 1
     - Lost second sample. The pending symbol is dropped, a framing error is
       counted and its slot is left empty. The beat starts a new symbol.

2.3 Symbol count and index parity
---------------------------------

The symbol count of a channel numbers the slots of its current epoch, which
opens when the channel is enabled (section 4.5). The slot number sets the
buffer address and the de-tilt phase (section 3.2), and it is kept equal to
the down-converter's symbol number N modulo 4. Slots are assigned by the
following rules when a symbol's first sample arrives.

* The first symbol of an epoch gets slot ``idx``, so slot 0 stays empty when
  the epoch starts on idx = 1.
* A symbol whose idx differs from the parity of the next free slot is an index
  break. That slot is left empty, a framing error is counted, and the symbol
  gets the slot after it.
* Otherwise the symbol gets the next free slot.

The pair bit of the second sample is then compared with bit 1 of the slot. A
difference is a pair break, which means that the count is two slots off N
modulo 4, after a start on a symbol with N mod 4 = 2 or 3, or after whole
symbols were lost. The symbol is dropped, because its first sample has already been
de-tilted with the phase of the wrong slot. Its slot and the next two are left
empty, and the count moves on to the slot after them, which agrees with N
again for the next symbol. A pair break counts a framing error, except on the
symbol that starts the count, which is the epoch's first symbol or, when that
one is lost, the next.

A formed symbol is written to its slot, unless the buffer-full rule of section
4.4 discards it, and a lost symbol leaves its slot empty. A lost symbol that
was the first of its epoch takes no slot, and the next symbol starts the count
again. A lost symbol whose successor also breaks the index thus leaves two
empty slots and counts two framing errors. The parity of a slot therefore
always equals the index of the symbol in it, so a unit takes k = 4 for even
slots and k = 5 for odd ones from the address alone, and bit 1 of the slot
equals the pair bit of the symbol in it.

The table below gives the outcome when whole symbols are lost between two
symbols that arrive intact, and for each phase at which an epoch can start.
A longer run of lost symbols leaves the count behind N by a multiple of four,
which keeps the de-tilt on the state grid, and a run whose length is a
multiple of four shows no break at all.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Breaks
     - Empty slots
     - Framing errors
   * - 1 symbol lost
     - Index
     - 1
     - 1
   * - 2 symbols lost
     - Pair
     - 3
     - 1
   * - 3 symbols lost
     - Index, pair
     - 4
     - 2
   * - Start on N mod 4 = 0
     - None
     - 0
     - 0
   * - Start on N mod 4 = 1
     - None
     - 1 (slot 0)
     - 0
   * - Start on N mod 4 = 2
     - Pair
     - 3 (slots 0 to 2)
     - 0
   * - Start on N mod 4 = 3
     - Pair
     - 4 (slots 0 to 3)
     - 0

The empty slots of a mid-stream loss are those of the lost symbols and of a
dropped one, so every later symbol keeps the distance between slot and N that
it had before the loss.

2.4 Sample buffer
-----------------

Each channel's buffer holds 1,024 symbols in four ``sram_256x64`` banks. Slot n
is stored at address a = n mod 1024, in bank a mod 4, word a div 4, so a
sequential reader visits each bank every fourth cycle. The word holds the four
matched-filter outputs z\ :sub:`u` (u = 0 to 3) as signed 8-bit values in the
range −127 to 127, with Re z\ :sub:`u` in bits 16u+15 to 16u+8 and Im
z\ :sub:`u` in bits 16u+7 to 16u.

At most one symbol arrives every two cycles. A write that meets the read in
the same bank waits in a two-entry write queue, and reads never wait. The
channel has one read port, owned by one unit at a time. A read request
reaches the banks through two register stages. Bank read data is registered in
capture flops beside the bank's pins, before any multiplexer, and reaches
the units through three pipeline stages of the read bus. The first stage is
split by bank pair, each half choosing between its pair's two banks, and the
second stage chooses between the pairs, so that no read data crosses from
one pair's pin channel to the other's. Each read
carries the owner's index and a tag of the unit through this pipeline, and its
data returns exactly 7 cycles after the unit issued it.

A symbol's word is loaded into the write queue 8 cycles after the beat of its
second sample and is written into its bank at the 9th cycle or later. The
counts of section 4 and the status counters follow the same pipeline, so
``SYMBOLS``, ``SYMBOLS_DISCARDED`` and the windows skipped for a break change
9 cycles after the beat, and ``FRAMING_ERRORS`` 2 cycles after it. A window
skipped at the slot that an index break leaves empty is counted 9 cycles after
the beat that ends the breaking symbol, its second sample or the ``sym`` beat
that shows that sample lost. A pair break reports its last two empty slots one
cycle after the others, so a window skipped at one of them is counted 10
cycles after the beat.

.. include:: arithmetic.rst

4 Windows
=========

4.1 Window schedule
-------------------

Window w of an epoch delivers the LLRs of slots 64w+16 to 64w+79. Its forward
recursion starts from equal metrics at slot 64w and its backward recursion from
equal metrics after slot 64w+111, so its span covers slots 64w to 64w+111 and
starts at buffer address 64w mod 1024. The first 16 slots of an epoch serve
only as warm-up for window 0. A unit works through the window in the four
phases below, issuing one buffer read per cycle and stepping its ACS array once
per read, a fixed number of cycles later.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Phase
     - Slots read
     - Steps
     - Forward-metric SRAMs and output
   * - Forward warm-up
     - 64w to 64w+15
     - 16
     - None
   * - Forward
     - 64w+16 to 64w+79
     - 64
     - The metrics entering slot 64w+16+j written at address j
   * - Backward warm-up
     - 64w+111 down to 64w+80
     - 32
     - None
   * - Backward
     - 64w+79 down to 64w+16
     - 64
     - Address j read, one LLR pair per slot into ``llr_reverse``

A window thus takes 80 forward and 96 backward reads, 176 in all. The unit
holds back the 113th read (slot 64w+79), which starts the LLR output, until
its reversal buffer is empty. Each LLR pair reaches the reversal buffer 7
cycles after its backward step. The unit raises ``unit_free``, which also
releases the channel's read port, in the second cycle after its last read,
while its last steps are still in the pipeline. The dispatcher starts it in
the next cycle, so with windows waiting a unit spends 178 cycles on a window,
within the 180 cycles of the throughput budget.

4.2 Dispatch and output order
-----------------------------

Window w becomes ready once the channel's count passes slot 64w+111, whether
or not every slot of its span was written. A ready window whose span holds a
break is skipped at that point (section 4.3). Every other ready window waits
for dispatch.

The dispatcher gives the oldest waiting window, by the cycle in which it became
ready and with channel 0 first on a tie, to the lowest-numbered free unit,
provided that no unit owns that channel's read port. A window whose port is
owned does not hold back a waiting window of the other channel. Windows of one
channel are dispatched in window order. A unit owns the port from dispatch
until it raises ``unit_free`` again. The dispatcher makes at most one dispatch
or one drop (section 4.5) per cycle, and the unit starts in the cycle after
the dispatcher sees ``unit_free``. Each dispatch carries the next 3-bit
ticket, and ``llr_merge`` takes windows in ticket order.

A unit offers a window to the merge only once all 64 rows of its reversal
buffer are written. Windows leave the block in dispatch order, each as 64
beats in slot order starting with slot 64w+16, with ``llr_first`` on the first
beat and no other beat between them.

4.3 Breaks and skipped windows
------------------------------

Samples are never stalled. Instead, any of the following events is a break at
a slot.

* An empty slot, left by an index break, a pair break or a lost second
  sample.
* A symbol discarded because the buffer is full (section 4.4).
* A disable of the channel (section 4.5), which is a break for every window
  whose span has started.

A window whose span holds a break is skipped whole and counted in
``WINDOWS_SKIPPED``, and none of its beats is delivered. An orphan sample
takes no slot and is no break. A channel whose epoch starts on a symbol with
N mod 4 other than 0 leaves slot 0 empty and therefore skips window 0.

Skipped windows do not vanish silently. The next window of the channel that
is sent is announced by a marker beat that carries the number of windows
skipped since the channel's previous window, and a restart flag for a new
epoch, a reset of the LLR FIFO or a saturated count (section 5.1). A lost
sample at slot 1000, for example, breaks the spans of windows 14 and 15, and
window 16 arrives behind a marker with a count of 2, so the decoder can insert
128 beats of zero LLRs and keep its codeword alignment.

The count travels with the windows. ``sample_buffer`` adds every skip of the
channel to a pending count (11 bits, saturating at 2047, and a restart flag),
stores the pending count beside each window that it queues and then clears
it. The first slot of an epoch sets the restart flag. A window dropped by a
disable passes its stored count, plus one for itself, back to the pending
count. The dispatcher hands the count of each window it dispatches to
``llr_merge``, which keeps it by ticket.

4.4 Buffer full
---------------

Let w\ :sub:`old` be the oldest window of the channel's epoch that is neither
skipped nor completely read, including a window whose span is still filling. A
symbol bound for slot n is discarded when n − 64·w\ :sub:`old` ≥ 1024, with
w\ :sub:`old` taken as it stands before that cycle. The discarded symbol is
counted in ``SYMBOLS_DISCARDED``, its slot is a break, and the count moves on
by one. Section 8.4 gives how much decoder back-pressure the buffers absorb
before this happens.

The rule holds for a stall of any length. The distance n − 64·w\ :sub:`old`
is kept as a fill count that saturates at 2047 rather than as a difference of
10-bit addresses, so it never wraps. A channel queues at most 15 windows, and
each window read moves the count down by 64, so a saturated count stays at or
above 2047 − 15 × 64 = 1087 until every window queued before the stall has
been read. Symbols are therefore discarded for exactly as long as the rule
requires, and no window is decoded from overwritten words. Windows that
become ready while the buffer is full hold discarded slots, so they are
skipped and counted at that point and are never queued. A decoder held in
reset for 4 ms with a channel at 20 Msym/s, for example, skips about 1,240
windows of that channel, all of them counted in ``WINDOWS_SKIPPED`` and in the
marker ahead of the channel's next window. The marker's count is exact for
stalls up to 2047 windows, 6.5 ms at 20 Msym/s, and longer ones set its
restart flag.

4.5 Disable and enable
----------------------

Writing ``ENABLE`` from 1 to 0 ends the epoch from the channel's next beat. A
half-formed symbol is dropped without a framing error and takes no slot.
Later sample beats are ignored and counted nowhere. The disable passes down
the sample path behind the symbols before it. Windows whose span has started
(count above 64w) and that are not yet ready are then skipped and counted,
and ready windows still queued for dispatch are dropped by the dispatcher one
at a time and counted as skipped. Dispatched windows finish and are delivered.

Writing ``ENABLE`` from 0 to 1 opens a new epoch with its own window numbering
from 0. When the channel is idle, sample beats are accepted from the next
beat. Otherwise they are ignored until no unit is reading the channel's
buffer, no window of the old epoch is queued and the old epoch's disable has
passed down the sample path, and for one cycle more. This takes at most 200
cycles with FB_UNITS = 1 and 360 cycles with FB_UNITS = 2 after the write, or
after ``rst_dec_n`` rises when that is later, while the decoder keeps
``llr_ready`` high. Pairing then starts at the next ``sym`` beat. A write of
the value that ``ENABLE`` already holds changes nothing.

5 Output stage
==============

``llr_merge`` takes the window of the next ticket from its unit and passes its
64 beats into ``llr_fifo``, one per cycle while the FIFO has room, behind a
marker beat when the window needs one (section 5.1). Each LLR is
clipped to the channel's level L, latched from ``CLIP`` of the window's channel
as its first beat passes, so the whole window uses one level. In rev A0 the
result is min(max(x, −(L+1)), L), and rev A1 makes the lower limit −L.

A register read samples the register at the clk_core edge after the packet's
beat, and its response is one beat that the merge emits only between windows. A
response and a new window that both wait between windows are taken response
first, and when both channels hold a response, channel 0 goes first. The
response enters the FIFO 2 cycles after the packet's beat at the earliest.
``WINDOWS_DONE`` counts a window when its 64th beat enters the FIFO.

``llr_fifo`` holds 16 entries of 15 bits (12 data bits, channel, type and first
flag), and a marker takes one entry like any other beat. Its write side runs on clk_core and its read side on clk_dec, with Gray
pointers crossing through ``sync_2ff``, and a word is read only under the
synchronized write pointer. A two-entry skid on clk_dec drives the ``llr_*``
outputs from flops, and ``llr_ready`` loads only the skid's enables. The write
side registers each word it takes, stores it at the next clk_core edge and
publishes the write pointer two edges after the store, so the pointer reaches
the read side 3 clk_core edges after the write. A word written into an empty
FIFO is offered at the port at the 3rd rising clk_dec edge after that, or at
the 4th when a pointer synchronizer resolves late.

5.1 Markers
-----------

A marker is one beat with type 1 and the first flag set, which no read
response has. Its data holds the restart flag in bit 11 and the skip count in
bits 10 to 0, as defined in Claystone-DMD Demodulator: Ports and Registers,
section 3.3. The merge forms it when the window of the next ticket is
offered, from two parts.

* The count and flag that the dispatcher recorded for the ticket, covering the
  skips in the sample buffer.
* The channel's own pending count and flag in the merge. A window cut by a
  reset of the LLR FIFO adds one to the count of its channel, and every reset
  of the LLR FIFO sets the flag of both channels. Both are cleared when the
  channel's next window opens.

The sum saturates at 2047, and a sum above 2047 sets the flag. When either
the sum or the flag is not zero, the merge writes the marker in one cycle and
the window's first beat in a later cycle, and takes no response between them.
A cut window therefore counts as skipped, because some of its beats may have
reached the decoder before the reset and the decoder must discard them. A
reset of the LLR FIFO after the marker and before the window's first beat
makes the merge send the marker again, now with the flag set.

6 Resets
========

6.1 Reset structure
-------------------

Each reset pin asserts asynchronously, is released through its own domain's
``rst_sync`` and clears flops of its own domain only. ``rst_core_n`` resets
the clk_core domain, and ``rst_dec_n`` resets the FIFO's read side, the skid
and ``llr_valid``. The FIFO's write side is the exception in the clk_core
domain, because no flop of it is cleared at once. It is stopped from the
assertion of ``rst_core_n`` taken through a two-flop synchronizer
(``u_core_reset_sync``), as described below. Data-path registers have no
reset. Control registers reset to stated values, the registers reached by
packets to those of Ports and Registers, section 4. ``test_mode`` = 1
bypasses every ``rst_sync``.

The two FIFO pointers have no reset, because a pointer that cleared at a reset
pin would change under the other side's synchronizer while that side was still
running. Instead the FIFO is emptied by a clear handshake, in which each side
drives two flags into a ``sync_2ff`` on the other side. The flags are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - Flag
     - Clock
     - Set
     - Cleared
   * - ``write_hold``
     - clk_core
     - At the 3rd rising clk_core edge after ``rst_core_n`` falls, or at the
       4th when ``u_core_reset_sync`` resolves late, provided that
       ``read_ack`` is seen low. Otherwise at the edge after ``read_ack`` is
       seen low.
     - At the edge after ``read_ack`` is seen while the core reset is no
       longer seen. That edge also clears the write pointer.
   * - ``write_ack``
     - clk_core
     - At the edge after ``read_hold`` is seen
     - At the edge after ``read_hold`` is seen low
   * - ``read_hold``
     - clk_dec
     - At once by ``rst_dec_n`` low
     - At the edge after ``write_ack`` is seen, which also clears the read
       pointer. After a reset that came while ``write_ack`` of the previous
       round was still seen, not before samples taken 48 ns after the reset
       fell.
   * - ``read_ack``
     - clk_dec
     - At the edge after ``write_hold`` is seen. After a reset that came
       while ``write_hold`` of an answered round was still seen, not before
       samples taken 48 ns after the reset fell.
     - At the edge after ``write_hold`` is seen low, and at once by
       ``rst_dec_n`` low

A side is stopped while its own hold or acknowledge is set and while it sees
either flag of the other side. The write side is also stopped while
``u_core_reset_sync`` shows the core reset, from the 2nd or 3rd rising edge
after ``rst_core_n`` falls until 2 or 3 edges after it is released, and while
a core reset has been seen but ``write_hold`` waits for ``read_ack`` to be
seen low (``write_owed``). A stopped
write side takes, stores and publishes nothing. A stopped
read side reads nothing, and at its next clk_dec edge it clears ``llr_valid``,
the skid and every ``llr_*`` output. A stopped side clears its own pointer at
every edge at which it sees a flag of the other side, since that side is then
stopped as well. Each side resumes once no flag is set or seen, with both
pointers at 0.

The memory and both pointers have no reset, so every signal that they sample
on the write side must change only on clk_core edges. ``rst_core_n`` clears the
merge at once, and when it falls inside the setup window of a clk_core edge,
the word taken at that edge can be corrupt. It can still be stored, but its
pointer would be published two edges later, by which time the synchronized
reset has stopped publication. Publication stays stopped until the handshake
has cleared the pointers, so the read side never sees that word. On the read
side, a ``rst_dec_n`` edge inside the setup window can leave the read pointer
at its old or its next value. The read side is then stopped until it has
cleared that pointer, and the write side discards every word once it sees
``read_hold``, so no word reaches the port.

A side that sees the other side's hold fall resumes only at the next edge,
when its acknowledge falls. That edge comes more than one period of its clock
after the hold fell, which is longer than the 6.0 ns that bounds each pointer
into the synchronizer (section 7.1), so the cleared pointer has arrived.

Each hold and its acknowledge form a four-phase handshake, and an
acknowledge must never be taken for a later round than the one it answers.
``write_hold`` is therefore set only while ``read_ack`` is seen low, so that
the read side has seen the previous hold fall before a new one rises. A core
reset that comes while ``read_ack`` of the previous round is still seen
keeps the write side stopped in ``write_owed`` until the acknowledge falls,
and the new round then runs in full. Every flag thus stays set, and every
hold stays clear between rounds, until the other side has seen it.

``read_hold`` must rise at once with ``rst_dec_n``, even while ``write_ack``
of the previous round is still set, and ``rst_dec_n`` also clears the read
side's synchronizer of the write side's flags. Two flags without a reset
keep the round that a decoder reset interrupts. ``ack_pending`` is set at the edge at
which ``read_hold`` falls and cleared when ``write_ack`` is seen low, and
``hold_answered`` is set at every edge at which ``read_ack`` is set and
cleared when ``write_hold`` is seen low. The synchronizer's first two samples after the
release carry its reset value and clear neither. While ``ack_pending`` is
set, ``read_hold`` falls only on samples taken at least 48 ns after
``rst_dec_n`` fell, and while ``hold_answered`` is set, ``read_ack`` rises
only on such samples. The age of the reset is counted from its assertion,
through ``u_dec_reset_sync`` and six history flops, so a reset longer than
about 48 ns adds no delay. By then the write side has seen the new
``read_hold`` and answered it, within 4 clk_core edges and the 6.0 ns bound
on each flag path (41 ns in all), and a ``write_hold`` that it ended on an
acknowledge seen before the reset has fallen. A side that has resumed
therefore never sees a flag of the round that it has left, and its pointer
is cleared again only by a new reset.

6.2 Core reset alone
--------------------

A low ``rst_core_n`` clears the whole clk_core domain. Both channels are
disabled with their counters at 0 and ``CLIP`` at 31, the buffers hold no
epoch, and the units, the dispatcher and the merge are idle, with any held
response lost. The read side sees ``write_hold`` and stops at a clk_dec edge,
so ``llr_valid`` falls at the time stated in section 6.4. Beats that transfer
until then are words that the merge had written before the reset, and the last
one or two of those can be lost. The window
being delivered is cut short, and the rest of its words in the FIFO are lost.
The read side clears its pointer and acknowledges as soon as it sees
``write_hold``, and the write side clears its pointer once ``rst_core_n`` has
been released. Until the handshake
ends, the merge holds a response or a new window without discarding it.

6.3 Decoder reset alone
-----------------------

A low ``rst_dec_n`` clears ``llr_valid`` and the skid at once and sets
``read_hold``, and the core keeps running. Samples are accepted and windows are
decoded as usual. When the write side sees ``read_hold``, it stops and clears
its pointer, and the words in the FIFO are lost without a count. The merge
then discards the rest of a window that was leaving and counts it in
``WINDOWS_SKIPPED`` of its channel when its last beat is discarded, and then
waits. While the write side sees ``read_hold`` or sets ``write_ack``, each held
response, and the response of each read that arrives meanwhile, is discarded
and counted in ``READS_DROPPED``. The units back up behind the merge, and the
buffers fill under the rule of section 4.4. After the release, the read side
clears its pointer and drops ``read_hold``, and both sides resume. The merge
starts again at the first beat of the next window in ticket order, so
``llr_first`` always opens a window at the port.

6.4 Dead times
--------------

The following dead times hold around a reset or after an enable, counted in
rising edges after the pin changes. A beat inside a dead time is ignored, and
no port accepts a transfer while the logic behind it is in reset. The bounds
assume the rated clock periods. The latest edges at which a side resumes hold
with every crossing path of the LLR FIFO at its bound of section 7.1 and
synchronizers that resolve late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Dead time
   * - ``rst_core_n`` falls
     - ``llr_valid`` and every ``llr_*`` output are 0 after the 6th rising
       clk_dec edge, or after the 8th when the synchronizers resolve late.
       Up to that edge, beats transfer as usual.
   * - ``rst_core_n`` rises
     - Beats at the first 3 rising clk_core edges are ignored, and beats from
       the 4th edge on are accepted. Pairing starts at the first ``sym`` beat
       without a framing error. The merge writes no word into the FIFO before
       the handshake ends, and it can write from the 24th rising clk_core
       edge at the latest. When ``rst_core_n`` falls again before the write
       side has seen the previous round's ``read_ack`` fall (section 6.1),
       the handshake runs once more in full, and the merge can write from the
       32nd edge after the second release at the latest.
   * - ``rst_dec_n`` low
     - Every ``llr_*`` output is 0.
   * - ``rst_dec_n`` rises
     - ``llr_valid`` rises no earlier than the 9th rising clk_dec edge. A read
       whose packet beat comes at or before the 13th rising clk_core edge may
       be dropped and counted (section 6.3). Reads from the 14th edge on are
       answered. When ``rst_dec_n`` fell while a flag of the previous round
       was still seen (section 6.1) and was low for less than 48 ns, reads
       are answered from the 15th edge on.
   * - ``ENABLE`` written from 0 to 1
     - Sample beats are ignored for up to 200 cycles with FB_UNITS = 1 and
       360 cycles with FB_UNITS = 2 after the write, or after ``rst_dec_n``
       rises when that is later, while ``llr_ready`` stays high
       (section 4.5).

7 Clocks, modes and scan
========================

7.1 Clocks and crossings
------------------------

clk_core (7.142 ns, 140 MHz, the down-converter's 280 MHz ADC clock halved)
clocks everything except the FIFO's read side and the output skid, which run on
clk_dec (8.0 ns, 125 MHz, the decoder's clock). The two clocks are
asynchronous. Only the FIFO's Gray pointers, the FIFO words and the four flags
of the clear handshake (section 6.1) cross between them. Each Gray pointer is
bounded to 6.0 ns into the first stage of its ``sync_2ff``, below one period of
either clock, so that at most one bit is in flight. The flags are bounded in
the same way, which keeps the dead times of section 6.4. A FIFO word is
bounded to one clk_dec period, because it is read at least two clk_dec edges
after it was written. No other path crosses.

7.2 SRAM clock
--------------

The clock tree delivers every SRAM clock pin about 0.7 ns ahead of the flops
that drive and capture that SRAM, at the slow corner. Without this skew the
hold of A_DIN and A_ADDR (up to 1.04 ns at slow) would need 900 to 1,800 delay
cells in the pin rows. The early edge lengthens the read path by as much and
shortens the write side, which keeps 4.8 ns for logic and wire (section 8.3).

7.3 Clock trees
---------------

Both clock pins are on the west edge, in the band above CH0's upper bank
pair, and the registers spread over the whole 3.8 mm of the strip. clk_core
is therefore built from its pin as follows.

* A trunk of ``sg13g2_buf_16`` repeaters, at most 800 µm apart, runs east
  along the pins' band, turns south 100 µm short of the ACS region and ends
  at the centre of the core.
* An H-tree from there halves the core along its longer side down to leaves
  of at most 250 µm square. A node gets a ``sg13g2_buf_16`` where the wire
  below it would otherwise run longer than 800 µm along one path or
  1,600 µm in all, and longer branches get repeaters. Every leaf thus sees
  the same wire and stages from the pin. The trunk and H-tree nets take a
  rule of double width and spacing, which halves their resistance and
  coupling over their 4 mm.
* Each leaf buffer drives the registers of its part through a local tree of
  clusters of at most 8 sinks, the library's fanout limit. A leaf with more
  than 128 registers is halved, the second half taking a leaf buffer of its
  own on the same net, and a local tree net that the tree builder leaves
  with more than 8 loads gets twins of its driver.
* A clock gate with more than 256 registers (each unit's datapath and each
  channel's sample path) gets an H-tree of its own over its registers, with
  the gate beside its root. The 64 reversal-row gates, of 12 registers each,
  get a local tree each.
* Leaves whose local tree is shallower are padded with ``sg13g2_buf_2``
  ahead of the leaf buffer until they land with the latest leaf of their
  tree. Each gate is then tapped from the ungated tree at the net whose
  arrival, with the tap buffer and its wire, is closest to the register mean
  less the latency of the gate's own tree, and an early tap is padded. When
  no tap brings a gated branch early enough, the ungated leaves are padded to
  it instead.
* The SRAM clock pins are tapped in the same way at the register mean less
  the lead of section 7.2.

clk_dec has a trunk of its own along the same band to the centre of its
registers in the south gap, where one local tree drives them.

The targets below are at the slow corner on placement parasitics, with
clocks propagated, and the skew of clk_core also at the fast corner. Register arrival is the mean of the early and late
arrival at a register's clock pin, as the port budgets count it, and the
skew is the spread of these arrivals over every register of the clock, the
SRAMs left out.

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - clk_core
     - clk_dec
   * - Insertion delay, mean register arrival
     - At most 2.5 ns
     - At most 1.6 ns
   * - Register skew
     - At most 0.20 ns (0.15 ns at fast)
     - At most 0.10 ns
   * - Clock pin slew, registers and SRAMs
     - At most 0.15 ns
     - At most 0.15 ns
   * - SRAM lead on the register mean
     - 0.60 to 0.80 ns
     -

The insertion delay is set by the length of the strip and by the gated
branches. A balanced tree reaches the nearest register as late as the far
east corners, about 4.3 mm of wire from the pin through the centre. A
``sg13g2_buf_16`` stage over 550 to 800 µm takes about 0.18 ns at slow, so
the trunk and H-tree take about 1.7 ns to the leaves, and a local tree of two
or three stages adds 0.3 to 0.5 ns, about 2.2 ns for the ungated registers.
CH1's sample path lies 3 mm from the pin, where the tree arrives no earlier
than about 1.15 ns. Its tap, gate and own H-tree take another 1.25 ns, so
every register waits for about 2.4 ns. The SRAM lead needs a tree net about
0.85 ns ahead of the register mean beside the CH1 banks, which that mean
leaves. The limit of 2.5 ns bounds the cost of the 5% derate, which applies
to the latency below the shared trunk (about 0.75 ns). A path between two
leaves therefore loses at most 0.1 × (2.5 − 0.75) ≈ 0.18 ns of setup, which
is 2.5% of the 6.93 ns of section 8.3.

The skew limits come from hold at the fast corner and setup at the slow
one. A direct path between two neighbouring registers has 0.16 ns of
derated clock to Q and a hold of −0.10 ns at fast, less 0.05 ns of
uncertainty, so it absorbs 0.21 ns of skew with no delay cell, and the limit
of 0.15 ns at fast keeps a margin. At slow, 0.20 ns costs setup 3% of the
period. Both corners are held, because the wire of the H-tree and the cells
that balance it scale differently between them. clk_dec's registers lie
within 250 µm of each other on one local tree, which holds 0.10 ns.

Sign-off limits the clock pin slew to 150 ps at the typical corner. A
buffer's own transition is about 1.5 times longer at slow than at typical,
but a leaf's slew is mostly wire, which changes less. The worst leaf of run
route_07 read 0.244 ns at slow on its extracted parasitics and 0.202 ns at
typical in sign-off, a ratio of 1.2, so 0.15 ns at slow on placement
parasitics keeps typical near 0.125 ns, with a margin for routed wire that
is longer than its estimate.

The SRAM lead keeps within 0.1 ns of the 0.7 ns of section 7.2, which the
SRAM rows of section 8.3 absorb.

7.4 Modes
---------

The block has two modes. In ``func``, ``scan_en`` = 0 and ``test_mode`` = 0.
In ``shift``, ``scan_en`` = 1 and ``test_mode`` = 1, and both clock pins run at
20 MHz.

7.5 Scan and clock gates
------------------------

Full scan uses ``sg13g2_sdfrbpq_1`` for every flop, spare flops included. The
eight chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - clk_core
     - Every clk_core flop, balanced in length and ordered by placement
   * - 7
     - clk_dec
     - Every clk_dec flop

No chain ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``.
There is one for each unit's datapath, one for each of the 64 rows of each
reversal buffer, and one for each channel's sample path after the packet
decoder, 67 gates for FB_UNITS = 1 and 132 for FB_UNITS = 2. The sample-path
gate is enabled while ``ENABLE`` is set, while the channel's epoch is open and
while any flop of the path still holds a valid sample or event, so it closes
about 8 cycles after a disable.

8 Budgets
=========

8.1 Targets
-----------

The block is signed off against the following targets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Setup corner
     - Slow, 1.08 V, 125 °C
   * - Hold corners
     - Slow and fast
   * - clk_core
     - 7.142 ns, uncertainty 0.215 ns setup and 0.05 ns hold
   * - clk_dec
     - 8.0 ns, uncertainty 0.25 ns setup and 0.05 ns hold
   * - Shift mode
     - 50 ns on both clocks
   * - On-chip variation
     - 5% derate on cells and nets, early and late
   * - Input delay, ``ddc*``
     - 0 to 2.9 ns after clk_core
   * - Input delay, ``llr_ready``
     - 0 to 4.0 ns after clk_dec
   * - Output delay, ``llr_*``
     - 0 to 3.6 ns before clk_dec
   * - Port driver and load
     - ``sg13g2_buf_4``, 15 fF
   * - Static IR drop
     - 3% per rail
   * - Starting utilization
     - 46%
   * - Decoding rate, both channels
     - At least 40 Msym/s
   * - Size
     - About 33,000 placed instances and the SRAM macros
   * - Spare cells
     - At least 2% of instances, every point within 60 µm of each type

8.2 Library figures
-------------------

The budgets rest on the following figures, read from the kit's Liberty at
0.1 ns input slew and 10 fF load. SRAM constraints are the largest over data
slews of 0.05 to 0.3 ns, and both macros share them. The SRAMs' fast corner is
1.32 V at −55 °C, the standard cells' 1.32 V at −40 °C.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``sg13g2_sdfrbpq_1`` clock to Q
     - 0.37
     - 0.17
   * - ``sg13g2_sdfrbpq_1`` setup, D
     - 0.34
     - 0.14
   * - ``sg13g2_sdfrbpq_1`` hold, D
     - −0.23
     - −0.10
   * - ``sg13g2_inv_1``
     - 0.10
     - 0.05
   * - ``sg13g2_nand2_1``
     - 0.15
     - 0.07
   * - ``sg13g2_xor2_1``
     - 0.24
     - 0.11
   * - ``sg13g2_mux2_1``, data and select
     - 0.23 and 0.30
     - 0.11 and 0.14
   * - ``sg13g2_buf_4`` into 200 fF
     - 0.39
     - 0.19
   * - ``sg13g2_dlygate4sd3_1``
     - 0.67
     - 0.31
   * - SRAM clock to A_DOUT, 10 fF
     - 5.22
     - 1.92
   * - SRAM setup, A_MEN and A_WEN
     - 0.62
     - 0.36
   * - SRAM setup, A_ADDR and A_DIN
     - below 0
     - below 0
   * - SRAM hold, A_DIN
     - 1.04
     - 0.39
   * - SRAM hold, A_ADDR
     - 0.89
     - 0.38
   * - SRAM hold, A_MEN, A_WEN and A_REN
     - 0.46
     - 0.23

8.3 Timing budgets
------------------

A clk_core path at the slow corner has 7.142 − 0.215 = 6.93 ns. The 5% derate
takes about 0.1 ns on the clock tree and 5% of the data path, which leaves
about 6.5 ns for clock to Q, logic, wire and setup. Clock insertion delay is
taken as 1.0 ns at slow and 0.45 ns at fast until the clock tree is built.

The state-metric update is the one loop that cannot be pipelined. Its estimate
is built up step by step in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - Step
     - Cells
     - Slow (ns)
   * - Metric register to Q, fanned out to its successors
     - ``sg13g2_sdfrbpq_1``
     - 0.45
   * - Index select, k = 4 or 5
     - ``mux2``
     - 0.25
   * - 8-bit add of the branch metric
     - Prefix adder, four levels and XOR
     - 1.00
   * - Six modulo comparisons in parallel
     - Sign and zero of an 8-bit difference
     - 1.15
   * - One-hot select, fanned out to 8 bits
     - ``and3``, buffer
     - 0.35
   * - 4:1 AND-OR
     - ``a22oi``, ``nand2``
     - 0.35
   * - Wire of the cross-connections
     -
     - 1.00
   * - Setup
     - ``sg13g2_sdfrbpq_1``
     - 0.34
   * - Total
     -
     - 4.89

The budgets of the other critical paths are given below. Port paths count the
port delay, the uncertainty and the insertion delay of the register's clock.

.. list-table::
   :header-rows: 1
   :widths: 28 24 34 14

   * - Path
     - Available (ns)
     - Estimate (ns)
     - Margin (ns)
   * - ACS loop
     - 6.5
     - 4.9
     - 1.6
   * - SRAM read to capture flop
     - 6.5 + 0.7 early clock
     - 5.22 + 0.1 wire + 0.34 setup
     - 1.5
   * - Flop to SRAM input
     - 6.5 − 0.7 early clock
     - 0.37 + 0.62 setup, 4.8 left for logic and wire
     - 4.8
   * - SRAM input hold, slow
     - 1.04 − 0.7 + 0.05 = 0.39 required
     - 0.35 derated clock to Q, plus wire
     - about 0
   * - SRAM input hold, fast
     - 0.39 − 0.35 + 0.05 = 0.09 required
     - 0.16 derated clock to Q, plus wire
     - 0.07
   * - ``ddc*`` to input register
     - 7.142 − 2.9 − 0.215 + 1.0 = 5.0
     - 0.17 buffer + 0.2 wire + 0.34 setup
     - 4.3
   * - Input hold at fast, ``ddc*`` and ``llr_ready``
     - 0.45 − 0.10 + 0.05 = 0.40 required
     - 0.1 before repair
     - −0.3 before repair
   * - Skid to ``llr_*`` pins
     - 8.0 − 3.6 − 0.25 = 4.15
     - 1.0 insertion + 0.37 + 0.2 buffer + 0.1 wire
     - 2.5
   * - ``llr_ready`` to skid
     - 8.0 − 4.0 − 0.25 + 1.0 = 4.75
     - 0.4 buffers + 0.3 ``mux2`` + 0.3 wire + 0.34 setup
     - 3.4
   * - Read-bus stage, up to 1 mm
     - 6.5
     - 0.37 + 0.39 ``buf_4`` + 0.05 wire + 0.34 setup
     - 5.3

The early SRAM clock is made of buffer delay, so it shrinks to about 0.35 ns at
the fast corner, as the hold rows assume. The SRAM input hold is then near zero
by design, and the repair adds a few delay cells where the wire is shortest.
Input hold at fast needs one or two ``dlygate4sd3_1`` on each of the 49 input
nets of the two clocked interfaces, which costs at most 1.3 ns of their setup
margin.

8.4 Throughput and buffering
----------------------------

A unit decodes 64 symbols in at most 180 cycles, which is 64/180 × 140 MHz =
49.8 Msym/s. Against the 40 Msym/s of both channels at full rate, this leaves a
margin of 24% with FB_UNITS = 1 and a factor of 2.5 with FB_UNITS = 2. A
window takes 178 cycles when the next one is waiting (section 4.1), and the
testbench's workload run with both inputs saturated measured 50.3 Msym/s with
FB_UNITS = 1 over windows decoded back to back, while both buffers held ready
windows (run release_07). The sustained rate with both inputs above the
decoding rate is somewhat lower, about 49.5 Msym/s with a sample every cycle
on both channels, because the buffer-full rule of section 4.4 skips windows
and the unit then waits at times. No run of the testbench measures this
rate. A channel at 20 Msym/s yields 64 symbols every 448 cycles, of which its
read port is busy for 176, or 39%. The output carries one beat per clk_dec
cycle, 125 Mbeat/s, against 40 Mbeat/s of LLRs.

Decoder back-pressure fills the LLR FIFO first, then the reversal buffers, then
the units, and finally the sample buffers. A window becomes the oldest unread
window no later than when the next window becomes ready, at count
64·w\ :sub:`old` + 176, so at least 1,024 − 176 = 848 slots remain free when
the output stops. Each channel thus absorbs 848 symbols, 42.4 µs at 20 Msym/s,
before it discards any.

8.5 Area estimate
-----------------

The size below is estimated from operation counts, and the trial synthesis
count replaces it. Placed instances add tie cells on the flops without reset,
the clock tree, repair buffers and spare cells.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Instances at synthesis
   * - ``ddc_rx`` and ``cfg_regs``, both channels
     - 1,000
   * - ``mf_bank`` with de-tilt, both channels
     - 7,600
   * - ``sample_buffer``, both channels
     - 3,000
   * - ``window_dispatch``, ``llr_merge``, ``llr_fifo``
     - 1,500
   * - ``fb_unit``, each (``bm_gen`` 4,000, ``acs_array`` 4,400, ``llr_calc``
       6,500, ``llr_reverse`` 1,500, ``fb_ctrl`` 500)
     - 16,900
   * - Total for FB_UNITS = 1 and 2
     - 30,000 and 46,900
   * - Placed, with about 25% for ties, tree and repair, and the spare cells
     - 39,600 and 61,500

At an average of 19 µm² per synthesized cell (flops at 63.5 µm² making up about
a sixth), the standard-cell area at synthesis is 0.57 mm² for FB_UNITS = 1 and
0.89 mm² for FB_UNITS = 2. The macros add 0.85 mm² and 0.95 mm²
(section 9.2).

8.6 Trial synthesis
-------------------

The counts of the first synthesis run replace the estimate of section 8.5 and
set the outline of section 9.1 and the choice of FB_UNITS, which is 1.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 16 28 28 28

   * - FB_UNITS
     - Cells at synthesis, ABC buffers and ties aside
     - Standard-cell area at synthesis (mm²)
     - Placed instances
   * - 1
     - 52,368
     - 0.815
     - 63,476 (run place_06)
   * - 2
     - 81,742
     - 1.252
     - not placed

The counts come from ``make count`` on the RTL of commit 2d792cc. The rule of
section 1.2 keeps FB_UNITS = 1, and the planned size of the block is corrected
to about 63,500 placed instances with 10 SRAM macros. The unit and the matched
filters are about twice the estimate of section 8.5, mostly in pipeline
registers that the 7.142 ns period needs and in the tie cells of registers
without reset.

8.7 Slew and wire-length limits
-------------------------------

The constraints of both modes set the limits below at the slow corner, and the
repair steps hold every net to them. They are tighter than the
library's 2.5 ns, because the worst paths of run route_07 lost most of their
slack on single gates that drove long wires at 1.3 to 3.7 ns of slew.

.. list-table:: Repair limits at the slow corner
   :header-rows: 1
   :widths: 40 20 40

   * - Limit
     - Value
     - Set by
   * - Maximum transition, data paths
     - 1.0 ns
     - Delay lost by an unbuffered stage
   * - Maximum transition, clock paths
     - 0.15 ns
     - Sign-off's 150 ps at every clock pin at typical
   * - Maximum wire length, ``repair_design``
     - 1,500 µm
     - Far-end slew of ``sg13g2_buf_2``

**Data paths.** A small gate that drives a long wire gets slower than the same
gate followed by a buffer once its slew passes about 0.3 ns, and the loss grows
with the slew. The following table gives the figures for ``sg13g2_xnor2_1``
from the slow Liberty at 0.2 ns input slew, with ``sg13g2_buf_4`` as the
buffer and ``sg13g2_nand2_1`` as the next gate.

.. list-table:: Stage delay of sg13g2_xnor2_1 against its output slew
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Load (fF)
     - Slew (ns)
     - Delay (ns)
     - Buffered delay (ns)
     - Next gate slower by (ns)
   * - 50
     - 0.48
     - 0.53
     - 0.43
     - 0.08
   * - 100
     - 0.92
     - 0.87
     - 0.51
     - 0.15
   * - 150
     - 1.37
     - 1.21
     - 0.59
     - 0.19
   * - 200
     - 1.82
     - 1.55
     - 0.66
     - 0.22

At 1.0 ns a stage loses about 0.4 ns against its buffered form and 0.15 ns in
the next gate, and the setup time of ``sg13g2_sdfrbpq_1`` rises from 0.34 ns at
0.1 ns of slew on its D pin to about 0.59 ns. At 1.5 ns the loss is about
0.9 ns a stage, so two such stages take more than a quarter of the 6.5 ns of
section 8.3. A load
error of 10% in the estimate moves a 1.0 ns stage by about 0.08 ns. On the
extraction of run route_07, 3,127 pins exceed 1.0 ns and 870 exceed 1.5 ns.

**Clock paths.** Sign-off holds every clock pin to 150 ps at the typical
corner, and the repair sees only the slow one. On the nominal extraction of
run route_07, the slow slew of the 8,809 register and memory clock pins is
1.51 times the typical slew at the median and 1.37 times at the first
percentile. The ratio falls to 1.13 on a few pins of channel 0's matched
filters, where the wire, whose delay does not change with the corner, shapes
most of the edge (``g_channel[0].u_mf.accumulator_carry[126]``: 0.185 ns slow,
0.164 ns typical). The limit is therefore 150 ps × 1.13 = 170 ps at slow, less
10% for the error of the estimate, or 0.15 ns. A limit of 0.25 ns would pass
the clock pin of channel 0's sample-path gate at 0.250 ns, which is 0.215 ns at
typical and fails sign-off (run signoff_02). Five of the 8,809 pins exceed
0.15 ns on that extraction.

**Wire length.** With the extracted wire values of run corr_01 (0.44 to
0.69 Ω/µm, 0.12 to 0.18 fF/µm on Metal2 to Metal5, and about 20 Ω a via),
the wires of this block are limited by their capacitance. The length beyond
which a wire is faster split in half by a buffer (the resizer's own measure,
``rsz::find_buffer_max_wire_length``) is 3.0 to 4.2 mm for ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``, and 2.5 to 2.9 mm on Metal5 with its via
stacks counted. The technology LEF's values (0.52 Ω/µm, 0.08 to 0.09 fF/µm)
give 3.4 to 5.3 mm. The binding limit is slew. Taking the buffer's output slew from the slow
Liberty, the wire's from its Elmore delay, and two Metal1 to Metal5 via stacks,
``sg13g2_buf_2`` reaches the data limit of 1.0 ns at the far end after 1,600
µm on Metal5 and 1,850 µm on Metal2, ``sg13g2_buf_4`` after 2,400 µm and
``sg13g2_buf_8`` after 2,650 µm. The limit is 1,600 µm less 10% for the
estimate, rounded to 1,500 µm. A shorter limit only adds delay: a 1.2 mm wire on
Metal5 driven by ``sg13g2_buf_4`` takes 0.51 ns, and split at 600 µm by a
second ``sg13g2_buf_4`` it takes 0.72 ns.

8.8 Power
---------

Power is counted at the typical corner (1.20 V, 25 °C) on the workload of the
testbench's ``test=workload`` run, from ``nominal_start_ns`` to
``nominal_end_ns``, with the routed parasitics. The clock network is every
clock tree cell, with the switching of the clock wires and clock pins that
it drives, and every dummy load that the tree builder adds. The flops' own
clock power is sequential.

The stock tree of release 1.0.2 draws 60.15 mW of the block's 151.22 mW
(run power_01). Nearly every tree cell is an ``sg13g2_buf_16``, and its own
internal power is most of the network's. The table below gives the parts.

.. list-table:: Clock network of the stock tree (run power_01)
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Levels above the leaves (all ``buf_16``)
     - 1,074
     - 18.46
     - 12.87
     - 31.33
   * - Leaf cluster drivers (``buf_16``, one ``buf_8``)
     - 1,051
     - 16.63
     - 7.28
     - 23.91
   * - Dummy loads of the tree builder
     - 420
     - 2.82
     - 0.00
     - 2.82
   * - Latency padding (``buf_16``)
     - 61
     - 1.24
     - 0.30
     - 1.54
   * - SRAM taps (``buf_8``)
     - 10
     - 0.10
     - 0.10
     - 0.20
   * - Port repeaters (``buf_16``)
     - 4
     - 0.08
     - 0.10
     - 0.18
   * - Clock gates (``slgcp_1``)
     - 67
     - 0.15
     - 0.01
     - 0.16
   * - Clock network
     - 2,687
     -
     -
     - 60.15

The clock makes two transitions a cycle, 280 million a second at 140 MHz,
and the gated branches are open for most of the workload. The typical
Liberty gives each buffer an internal energy of about 0.0105 pJ a transition
(``buf_2``), 0.019 pJ (``buf_4``), 0.040 pJ (``buf_8``) and 0.078 pJ
(``buf_16``), and an input capacitance of 2.6, 3.7, 8.6 and 17.0 fF. With
the input charged by the stage above at 1.2 V, a clock buffer therefore
draws about 3.5 µW as ``buf_2``, 6.1 µW as ``buf_4``, 12.9 µW as ``buf_8`` and
25.2 µW as ``buf_16``. The measured leaf drivers draw 22.7 µW each.

The tree of section 7.3 sets the budget of release 1.1. About 9,350
register clock pins of about 3 fF draw 5.6 mW, and about 200 mm of clock
wire at 0.145 fF/µm, the flow's estimate for clock nets,
draws 6.0 mW. About 1,170 cluster drivers of 8 sinks each draw 7.1 mW as
``buf_4``, against 15.1 mW as ``buf_8`` and 29.5 mW as ``buf_16``. The local
trees above them need about 150 drivers of fanout 8, and the trunk and
H-trees about 100 ``buf_16``, which add about 1.9 mW and 2.5 mW as
``buf_8`` and ``buf_16``. The clock network of release 1.1 is therefore
budgeted as follows, and a tree with ``buf_8`` cluster drivers cannot meet
30 mW.

.. list-table:: Clock network budget of release 1.1
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Budget (mW)
   * - Register and SRAM clock pins
     - 5.6
   * - Clock wire, about 200 mm
     - 6.0
   * - Cluster drivers, ``buf_2`` or ``buf_4``
     - 7.1
   * - Local tree drivers above the clusters
     - 2.0
   * - Trunk and H-tree repeaters
     - 2.5
   * - Gates, taps, padding and dummy loads
     - 2.0
   * - Margin
     - 4.8
   * - Clock network
     - 30.0

The cluster drivers' clock pin slew must stay within section 7.3 with the
smaller cells, which limits a ``buf_2`` or ``buf_4`` cluster to its 8 sinks
within about 60 µm.

9 Floorplan
===========

9.1 Outline
-----------

The outline was fixed at RTL freeze (with design review R16 to R18) as the
4:1 rectangle that 46% starting utilization gave, counted as the standard-cell
area at synthesis plus the macro area, over the core area. The height is a
whole number of rows (3.78 µm) and the width a whole number of sites
(0.48 µm), and one row and eight sites lie between core and die, so that the
Metal1 followpins of the outer rows stay inside the die. The flow settings
hold the outline as numbers, so it no longer follows the cell area, and
later changes must fit inside it. The following sizes are from run route_11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Standard cells at synthesis
     - 0.855 mm²
     - Run route_11
   * - Macros, 8 banks and 2 forward-metric SRAMs
     - 0.846 mm²
     - Kit LEF
   * - Core
     - 3,838.08 × 963.90 µm, 3.700 mm²
     - Flow settings
   * - Die
     - 3,845.76 × 971.46 µm, 3.736 mm² (at most 3.740 mm²)
     - Flow settings

Each bank stack has a lane free of rows on both sides: 120 µm on the FB side
and 60 µm on the die-edge side. Nets that join a stack's two pin channels, or
a pin channel and the north band, can turn north or south only there, and
with the inner lane alone global routing overflowed over the banks where such
nets started at the stack's outer end (runs route_08 to route_10).

9.2 Columns and macros
----------------------

The die is divided, west to east, into the CH0 column, the FB column and the
CH1 column, so that both channels' reads travel along the long axis towards
the unit in the middle. The plan below is drawn for FB_UNITS = 1 and is not to
scale.

::

              ddc0_* pins                                               ddc1_* pins
       +------------------+--------------------------------------+------------------+
       | ddc_rx cfg_regs  |     alpha SRAM (states 8-15), pins S | ddc_rx cfg_regs  |
  clk  | mf_bank          |         acs_array region             |          mf_bank |
  rst  | bank 0, pins S   |                                      |   bank 0, pins S |
  scan | pin channel      |   bm_gen  llr_calc  llr_reverse      |      pin channel |
       | bank 1, pins N   |                                      |   bank 1, pins N |
       | bank 2, pins S   |                                      |   bank 2, pins S |
       | pin channel      |                                      |      pin channel |
       | bank 3, pins N   | alpha SRAM (0-7), pins N | merge fifo |   bank 3, pins N |
       +------------------+--------------------------------------+------------------+
                                                       llr_* pins

The macros and their placement are given below. Sizes are from the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Macro
     - Count
     - Size (µm)
     - Placement
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8
     - 784.48 × 118.78
     - Sample banks, stacked from the south edge of each CH column as two
       facing pairs, upper bank R0 with pins south, lower bank MX with pins
       north
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 × FB_UNITS
     - 784.48 × 64.36
     - Forward metrics. States 8 to 15 on the north edge of each FB column,
       centred, in R0. States 0 to 7 on the south edge in MX, at the column's
       west side, or its east side for a column east of the die middle

Every pin of a macro lies on Metal2 along one 784 µm edge, with the address
and control pins near its middle. The macros block Metal1 to Metal4, and
Metal5, which runs east-west, is the only signal layer over them, so
north-south wiring passes only beside macros. Each macro's pin edge faces a
logic region that it reaches without crossing another macro. Rows are cut
12 µm beside every macro and 6 µm above and below it. The two banks of a pair
stand 132 µm apart, which leaves 120 µm of rows between their pin edges for
the capture and drive flops and for the buses that run along the banks, and
the two pairs of a column stand back to back, 10 µm apart. At 100 µm the
global route ran out of east-west tracks there and escaped over the banks
(runs route_05 and route_06). The upper pair ends about 749 µm above the
core's south edge,
and the band above it holds the channel's input logic under its pins. The FB
column starts 100 µm inside each bank column. A lane 88 µm wide beside the
halo of each bank stack, on its FB side, fills the rest of that gap and has
no rows from the core's south edge to the top of the stack, which keeps
logic out of it. The write data, addresses, bank controls and read buses
that join the stack's pin channels with the band above it run through that
lane, since run route_02 stalled in detailed routing with the lane filled by
logic. The lane's Metal2 and Metal4 tracks are the only vertical path past a
bank, because the banks block both layers: a 60 µm lane left five such nets
without a path at global route (run route_05).

The pin channels open towards the FB column, and the read buses leave along
them. The read-bus stages are placed by the placer, and the placement run
reports each stage's length and slack against the 1 mm budget of section 8.3.
Each unit's ``acs_array`` is fenced in an exclusive region, because of its
dense cross-wiring. The region holds the fan-in cone of the ACS state
registers back to the nearest registers, sized at 60% density as a rectangle
twice as wide as high, centred in the column just below the pin rows of the
north forward-metric SRAM. In run place_01 it held 7,654 cells in
538 × 269 µm.

``llr_merge``, ``llr_fifo`` and the whole clk_dec domain sit in the south gap,
the free stretch of the south edge nearest the die middle, under the LLR pins.
With FB_UNITS = 1 the gap runs from the south forward-metric SRAM to CH1's
banks, 1,514 µm in run place_01, and the script stops when a gap is narrower
than 200 µm. The floorplan script finds macros by query from instance names,
and pins and regions from the placed macros.

The reset synchronizer of clk_dec (``u_dec_reset``) and the FIFO's
core-reset synchronizer (``u_fifo.u_core_reset_sync``) are placed by query
beside the LLR pins, 100 µm above the core's south edge, and held there
through global placement. Left to the placer, each sat beside the reset pins
on the west edge, 2.3 mm from the registers that it clears. The raw reset
runs to them under its 5.0 ns bound.

9.3 Pins
--------

The pins are placed by side as follows, spread evenly over the stated
stretch.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Side
     - Pins
     - Layer
     - Position
   * - North
     - ``ddc0_*`` (24)
     - Metal4
     - Over CH0's input band, 60 µm in from each end of the bank column
   * - North
     - ``ddc1_*`` (24)
     - Metal4
     - Over CH1's input band, likewise
   * - South
     - ``llr_*`` (17)
     - Metal4
     - 180 µm centred on the middle of the south gap
   * - West
     - ``clk_core``, ``clk_dec``, ``rst_core_n``, ``rst_dec_n``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (22)
     - Metal3
     - Along CH0's input band, 20 µm in from each end
   * - East
     - None
     -
     -

9.4 Power grid
--------------

The grid has Metal1 followpins 0.44 µm wide on every row and TopMetal1 straps
2.2 µm wide running north to south across the full height, which are the
block's VDD and VSS pins. One VDD and one VSS strap lie in every 75.6 µm,
37.8 µm apart, and each crossing of a strap with a followpin of its net
carries a via stack from Metal1 to TopMetal1.

Over every SRAM, horizontal Metal5 straps 2.0 µm wide, alternately VDD and
VSS 10 µm apart, cross the macro's Metal4 supply pins, connect to them and
join the TopMetal1 straps above. VDD! and VDDARRAY! join VDD, and VSS! joins
VSS. There is no ring and no TopMetal2, which belongs to the chip. The feed
points, the IR share and the estimate of the drop are given in Claystone-DMD
Demodulator: Integration Notes, section 4.

9.5 Spare cells
---------------

A spare cluster spans two rows. The lower row holds one ``sg13g2_sdfrbpq_1``
on clk_core, with its enable on ``scan_en``, reset by the core reset and with
its data and scan inputs on its own output. It is joined to a scan chain when
the chains are stitched. The upper row holds one each of ``inv``, ``nand2``,
``nor2``, ``xor2`` and ``mux2`` and a ``tielo`` that holds their inputs, with
the ``nand2`` inputs on the inverter's output. A cluster is 16.8 µm wide.
Every point of the standard-cell area must lie within 60 µm of a spare flop
and of each spare gate type. The clusters are placed and fixed at the
floorplan, before placement, scan insertion and the clock tree, as follows.

* Ten clusters sit in a line under each channel's ``ddc`` pins, for change 2
  at the input register, and ten under the LLR pins, for change 1 at the clip
  in ``llr_merge`` (section 10).
* The core is cut into horizontal bands at every macro keep-out edge. Each
  free field of a band gets staggered lines of clusters, ⌈h / 69.4 µm⌉ lines
  for a band h high, spaced s apart, at a pitch of at most 2·√(r² − s²/4)
  along each line. The radius r is 49.6 µm, the limit less half a cluster and
  2 µm for legalisation. The 120 µm of rows in a pin channel thus get two
  lines.
* Each lattice point moves to the nearest free two-row slot.
* Every row is then scanned in 10 µm steps, and a point still farther than r
  from a spare flop gets a cluster of its own.

In run place_06 the floorplan laid 662 clusters, 4,634 cells or 7.3% of the
placed instances, and no row point lay farther than 55.3 µm from a spare of
any type. A script checks this coverage over the real rows before placement.

10 Respin provisions
====================

Rev A1 adds two changes to the rev A0 database using spare cells only. Every
layer below Metal1, all placements and the clock tree are frozen, so of the
spare flops only the data pins are rewired, and the reset pins of the five
that hold the clip level for the LLR FIFO. The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Change
     - Function
     - Spares
   * - 1
     - Symmetric clip, lower limit −L instead of −(L+1), applied as the LLR
       FIFO stores each word, in clk_core
     - 94 gates and inverters in run eco_13, from the field beside the
       FIFO's write register
   * - 2
     - Spectral inversion bit per channel at ``INVERT`` (address 0x2), which
       inverts the channel's Q bits ahead of the matched filters from the
       channel's next symbol after the write
     - Per channel, 10 ``xor2``, three ``mux2``, the gates of the address
       decode and the read-back, the inverter chains, and two flops, from
       the field beside each input register (102 cells for both channels in
       run eco_13)

Each change is a patch to a copy of the RTL, the rev A1 netlist is proved
equivalent to the patched RTL, and rev A1 is signed off against the same
limits. Its GDS must XOR clean against rev A0 below Metal1.

10.1 Rev A1 logic
-----------------

The clip of ``llr_merge`` is unchanged, and the FIFO stores −L in place of
an LLR at −(L+1), so a value below −L leaves as −L. It acts on both LLRs of
every beat, with the L that clipped them, latched at the window's first beat
as before. The FIFO reads L from ``limit_held_n`` as it moves the word from
its write register into the memory. ``limit_held_n`` is a copy of the
merge's ``limit`` register without a reset: five spare flops beside it,
each with its D pin on the D net of its ``limit`` bit and its reset pin on
a tie-high net. It takes ``limit``'s next value at every clk_core edge and
holds the complement of L, as ``limit``'s own flops do, since ``limit``
resets to 31. At the edge that stores a word the copy holds exactly the
level that clipped it, because a window's first beat loads ``limit`` with
the clip level it was clipped with and the window's other beats use
``limit`` unchanged. The core reset clears ``limit`` at once, between
clk_core edges, but not the copy, so every input of the memory, the
corrected word included, changes only on clk_core edges (section 6.1): a
word that the write register took before the reset is stored with the level
that clipped it. A word that the write register takes at the edge where
``rst_core_n`` asserts can be stored with a corrupt level, as its data can
be corrupt, and is never published (section 6.1). On the write register's input
the correction missed setup by 6.45 ns at the slow corner (run eco_04),
because the clipped word arrives there late in the cycle, while the path
from the write register to the memory has most of a cycle to spare.

``INVERT`` is one flop per channel in ``cfg_regs``. Each spare flop is clocked
from a leaf of the ungated clk_core tree, never from a clock gate, and its
reset pin is on the core reset from ``u_core_reset``, the reset net that clears
the most flops. Its D pin is the only pin that the ECO can rewire, so the register is written
without an enable, and its next state is the packet's data bit 0 when a write
to address 0x2 is decoded and its own output otherwise. That multiplexer is
the spare ``mux2``. The read multiplexer returns the flop at bit 0 of address
0x2.

In ``demod`` each bit of the sample's Q passes through an ``xor2`` between the
sample register of ``ddc_rx`` and the first register of ``mf_bank``, which
both run on the channel's gated sample clock. The XOR takes ``INVERT`` for a
symbol's first sample and a second spare flop, ``invert_held``, for its second.
``invert_held`` loads ``INVERT`` at every clk_core edge while the sample
register holds a first sample (``sample_valid`` high, ``sample_second`` low),
through a second spare ``mux2``, and a third selects between the two by
``sample_second``. The first sample leaves the sample register at the same
gated edge at which ``mf_bank`` takes it, so ``invert_held`` ends up with
exactly the value that the first sample was inverted with.

The timing follows from these registers. A packet beat that the input
register takes at edge k writes ``INVERT`` at edge k + 1. A first sample
taken at edge j reaches the sample register at edge j + 1 and is inverted
with the value that ``INVERT`` holds after edge j + 1, that is, exactly when
j > k. Its second sample takes the same value, whenever it comes, so a
write applies from the first symbol whose first sample follows the packet
(design review R13). A channel's sample cannot share edge k with its packet.
Ports and Registers, section 4.1, states this rule at the ports with the
outcome of each case.

10.2 Rev A1 sources and checks
------------------------------

The rev A0 RTL and testbench stay as they are, so that make rebuilds the rev A0
database. ``eco/a1_rtl.patch`` and ``eco/a1_bench.patch`` hold the rev A1
changes, and ``make a1-sources`` copies ``rtl/`` and ``tb/`` to
``build/a1/src`` and applies the patches there. ``eco/demod_a1.json`` names
these copies, and ``signoff/demod_a1.toml`` (name ``demod-a1``) includes the
same locked limits with the modes, ports, crossings, macros and scan of rev
A0. Its ``[frozen]`` table comes with the ECO script. ``make a1-bench`` runs
the lock, design, bench, coverage and mutant checks of rev A1.

The rev A1 testbench expects the symmetric clip, follows ``INVERT`` in its
register reads, and plays packets that the vectors place among a channel's
samples. It runs test=respin in place of test=saturate, because a bench
holds twelve runs at most, and test=respin plays full-scale inputs at the
full sample rate as test=saturate does. Two rev A0 runs change as well. The
overflow run fills the third overflow of channel 0, the one past a lost
symbol, at the nominal rate in place of the full rate, and the traffic run
writes a clip level of 9 in place of 5 on channel 1 in mid-window, because
the symmetric clip at 5 would hide an LLR of −6. The run test=respin has the
following parts.

* Full-scale epochs on both channels with a new clip level for each window,
  1 to 16 on channel 0 and 17 to 31 on channel 1. Each level is written after
  the window before it has left, and the run fails unless every level met an
  LLR below its negative limit.
* At the nominal rate, channel 0 sets ``INVERT`` between two symbols, clears
  it between two symbols, then sets and clears it between the two samples of
  a symbol, while channel 1 runs plain. Channel 0 reads 1 at a quiet point
  while set.
* At the full rate, where a packet and the next sample come at consecutive
  edges, channel 1 sets ``INVERT`` ahead of its first sample, clears it
  between symbols and sets it between the samples of a symbol, while channel
  0 runs plain.
* At the full rate, channel 0 sets ``INVERT`` between the samples of a
  symbol, then loses the second sample of a symbol and receives an orphan
  second sample while set. It clears ``INVERT`` between the samples of a
  symbol that an orphan follows, and sets it after the lone first sample of
  a symbol that loses its second. Channel 1 runs plain at the nominal rate
  meanwhile.

The windows are compared with the model, which applies the same per-symbol
rule to the packets in the vectors. Every inverted epoch arrives conjugated
over exactly the symbols that ``INVERT`` covers, so the model decodes it
without a bit error, and a write between a symbol's samples that took effect
from the next sample would change the windows that hold that symbol. The
reset runs add an access to ``INVERT`` in the first cycle after each reset
ends, and a write of 1 taken between two core reset pulses must read 0 after
the second. After ``rst_core_n`` rises, channel 1 writes 1 at the first edge, which
the dead time ignores, and a read at the 4th edge must return 0. After
``rst_dec_n`` rises, channel 1 writes 1 at the first edge, a read at the 11th
edge must return 1 (the simulated crossing paths have no delay, so the write
side resumes earlier than the latest edge of section 6.4), and a write of 0
at the 12th edge clears it before the channel's next sample. The results are in the run record of a1_bench_03.
