=============================================
Claystone-DMD Demodulator: Integration Notes
=============================================

1 Placement
===========

The block sits in the strip between the digital down-converter to the north
and the LDPC decoder to the south, in orientation R0, so that its sample pins
face the down-converter and its LLR pins face the decoder. It is a 4:1
rectangle of 3,845.76 µm × 971.46 µm with one forward-backward unit, the count
chosen at trial synthesis. The outline is fixed and is the same in both
revisions, and the delivered LEF gives it with the pins.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its power
straps, and its abstract obstructs all of them over the whole outline. The
chip may route over the block on TopMetal2 only. The east edge carries no pin
and may abut any neighbour.

2 Pins by side
==============

The signal pins are grouped by side as follows. Their exact positions are in
the delivered LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Side
     - Pins
     - Layer
     - Connects to
   * - North
     - ``ddc0_*`` over the west column, ``ddc1_*`` over the east column,
       24 each
     - Metal4
     - Down-converter, channel 0 and channel 1 outputs
   * - South
     - ``llr_valid``, ``llr_ready``, ``llr_data[11:0]``, ``llr_chan``,
       ``llr_type``, ``llr_first``, within 180 µm, east of the middle (about
       2.37 mm from the west edge)
     - Metal4
     - LDPC decoder input
   * - West
     - ``clk_core``, ``clk_dec``, ``rst_core_n``, ``rst_dec_n``
     - Metal3
     - Clock generator and reset controller
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - Chip test controller
   * - East
     - None
     -
     -

The VDD and VSS pins are the full-height TopMetal1 straps described in
section 4.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_core`` is the down-converter's 280 MHz ADC clock divided by two. The
chip must bring to this pin the divided clock itself, from the same divider
that clocks the down-converter's output registers, so that the ``ddc*``
interface runs on one clock. The 2.9 ns input delay of ``ddc*`` covers the
down-converter's clock to output, the wire, and the skew between the two
blocks' clock pins. With a minimum input delay of 0 ns, the down-converter's
outputs must not change before the clock edge reaches this block's pin.

``clk_dec`` is the decoder's 125 MHz clock, asynchronous to ``clk_core``. The
decoder captures ``llr_*`` and launches ``llr_ready`` on it, within the 3.6 ns
output delay and the 4.0 ns input delay, which include the skew between the two
blocks' clock pins. The block makes its own crossings between the two clocks,
so the chip needs no relation between them. In shift mode both pins run at
20 MHz. Either clock may run at or below its rated frequency, and the dead
times of Claystone-DMD Demodulator: Specification, section 6.4, hold at the
rated periods.

The clock insertion delays of rev A0, taken as the mean clock arrival at the
registers, from which the port budgets count, are given below (run
release_12, extracted parasitics). The chip's clock tree must balance the
block's registers against its own by these amounts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow (1.08 V, 125 °C)
     - Typical (1.20 V, 25 °C)
     - Fast (1.32 V, −40 °C)
   * - ``clk_core``
     - 3.164 ns
     - 2.043 ns
     - 1.420 ns
   * - ``clk_dec``
     - 0.985 ns
     - 0.649 ns
     - 0.451 ns

3.2 Resets
----------

``rst_core_n`` and ``rst_dec_n`` are active low. Each may be asserted at any
time and for any length and released without regard to its clock, because the
block synchronizes each release. No sequencing between them is needed, and
each clears only its own domain. Both clocks must run for the LLR FIFO to be
emptied after a reset, and the FIFO passes no word until both sides have
cleared it. The
behaviour of each reset alone is given in Claystone-DMD Demodulator:
Specification, section 6, and in Claystone-DMD Demodulator: Ports and
Registers, section 6.

After a core reset both channels are disabled, and the configuration path
through the down-converter's packets must write ``ENABLE``, and ``CLIP`` where
31 is not wanted, before any sample is decoded. The decoder must start a new
window at every ``llr_first`` and discard a window with fewer than 64 beats,
which only a reset can leave behind. In shift mode, ``test_mode`` = 1 connects
the reset pins straight to the flops, so the tester holds both resets high
while shifting.

4 Power
=======

4.1 Straps and feed points
--------------------------

The block's VDD and VSS pins are TopMetal1 straps running north to south over
the full height, 2.2 µm wide, with one VDD and one VSS strap in every 75.6 µm.
The chip feeds them from horizontal TopMetal2 straps, with a TopVia2 array at
every crossing of two straps of the same net. These crossings are the feed
points, and the chip's VDD and VSS TopMetal2 straps must cross the block at a
pitch of at most 250 µm, which means at least four pairs over its height. The
SRAM array supply (VDDARRAY!) is joined to VDD inside the block, so the block
has one supply and one ground.

4.2 IR share
------------

Static drop adds up from the pads to the cells, so the limit is shared between
the chip and the block. The block takes 3% per rail (32.4 mV at 1.08 V) from
its feed points, taken as ideal sources, to its cells and macros. The chip
must deliver the supply to the feed points within whatever is left of its own
total budget after that 3%.

The grid is sized from a planning figure of 200 mW, or 185 mA per rail at
1.08 V, until the workload run gives the real activity. SRAM accesses at the
full decoding rate account for about 15 mW of it, from the kit's access
energies. For the hottest area, the add-compare-select cluster, the current
density is taken as three times the mean over the 2.98 mm² of standard-cell
area, 1.86 × 10⁻⁷ A/µm². The drops at that density are estimated below, with
each VDD followpin feeding the two rows beside it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part of the path
     - Drop (mV)
     - Basis
   * - Metal1 followpin between straps 75.6 µm apart
     - 0.3
     - 0.44 µm rail, 0.135 Ω/sq
   * - Via stack from Metal1 to TopMetal1
     - 1.9
     - About 18 Ω under a 2.2 µm strap, 106 µA per stack
   * - TopMetal1 strap between feed points 250 µm apart
     - 1.1
     - 2.2 µm strap, 0.021 Ω/sq
   * - Total for standard cells
     - 3.3
     - 10% of the block's share
   * - Metal5 strap and Via4 to an SRAM's supply pins
     - 0.3
     - About 2 mA per macro

The same strap fed only at the block's north and south edges would drop
16 mV, which is why the feed pitch is bounded. Each feed point carries about
0.9 mA on average and up to 3.5 mA over the hottest area, and its TopVia2
array belongs to the chip's share. Sign-off measures the drop with the
workload's activity against the block's 3%. On rev A0 it measured 0.29%
(3.4 mV) on VSS and 0.25% (3.0 mV) on VDD at 152 mW (run release_12), so the block uses
less than a tenth of its share, with ideal sources at the TopMetal1 pins.

5 Scan
======

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
on a single clock, so the chip needs no lockup latch between them. Chains 0 to
6 hold the clk_core flops and the spare flops, 1,326 or 1,327 each on the
final database of run release_12, and chain 7 holds the 71 clk_dec flops.
Shift mode sets ``scan_en`` = 1 and ``test_mode`` = 1, with both clocks at
20 MHz, so the longest chain loads in about 66 µs. In functional mode both pins are held at 0. The SRAMs' BIST
inputs are tied off inside the block.

The scan ports are timed against the clock of their chain at the block's
pins. In every mode the chip may take up to 5.0 ns after that clock's edge
to bring ``scan_in`` to the pin, and up to 5.0 ns before the next edge to take
``scan_out`` from it. The
functional ports keep the budgets of the specification, section 8.1, in shift
mode too.

6 Respin provisions
===================

Rev A1 changes only Metal1 and the layers above it inside the block, and keeps
the outline, every pin, the power straps and the abstract of rev A0. The chip's
masks below Metal1 are therefore reused, and the chip's TopMetal2 is not
touched. Rev A1 makes the lower LLR limit −L instead of −(L+1), which the
decoder must accept, and adds a spectral-inversion bit per channel at register
address 0x2, written through the same packets as the other registers. A write
applies from the channel's next symbol, and a write between the two samples of
a symbol leaves that symbol as it was (Ports and Registers, section 4.1). The spare cells that
carry these changes are placed in rev A0 and are described in the
specification, section 10. The new register is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Address
     - Name
     - Bit
     - Reset
     - Function
   * - 0x2
     - ``INVERT``
     - 0, read and write
     - 0
     - 1 inverts the Q bits of the channel's samples ahead of the matched
       filters. Only a core reset clears it.

7 Hand-off views
================

The following views are delivered for each revision.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Full layout of the block, Metal1 to TopMetal1
   * - LEF
     - Abstract with outline, signal pins, TopMetal1 power pins and
       obstructions
   * - Liberty
     - Port timing at the slow, typical and fast corners, functional mode,
       each written in a session of its own so that no corner takes
       another's clock-to-output, on that corner's SPEF: ``demod_slow.lib``
       on the maximum RC that sign-off times setup with, ``demod_fast.lib``
       on the minimum RC that it times hold with, and ``demod_typ.lib`` on
       the nominal RC
   * - SDC
     - ``demod_func.sdc`` and ``demod_shift.sdc``, which read without any
       file of the sign-off installation, since the register whose clock
       arrival the port budgets count from is named in them
   * - Netlist
     - Final Verilog netlist with spare cells and scan chains
   * - SPEF
     - Extracted parasitics of the routed block, one file for each corner:
       ``demod_slow.spef`` (maximum RC), ``demod_typ.spef`` (nominal) and
       ``demod_fast.spef`` (minimum RC). Each is the extraction with the
       rules of the kit's OpenROAD flow platform, which are nominal, with
       every capacitance times 1.12, 1.0 and 0.88 and the resistance as
       extracted, which is how sign-off takes its slow, typical and fast
       corners

8 Down-converter stream
=======================

Each channel's sample stream must tell the block where every symbol lies in
the four-symbol period of the tilt, which the symbol index alone does not
give. The down-converter therefore numbers the symbols of each channel N = 0,
1, 2 and so on, and sends N mod 2 on ``idx`` with the first sample of symbol
N and ⌊N/2⌋ mod 2 on ``idx`` with the second (Claystone-DMD Demodulator: Ports
and Registers, section 2.1). Earlier revisions of the interface left ``idx``
of the second sample unused, so this is a change that the down-converter must
adopt, and it has not been agreed with the down-converter's designers yet.
A down-converter that repeats the index on the second sample causes pair
breaks throughout, and no window is then decoded.

The count N and the carrier phase of the delivered samples must agree.
Rotated with the de-tilt phase of Claystone-DMD Demodulator: Specification,
section 3.2, taken at slot N, every noise-free sample must lie on the
reference phases of section 3.3 turned by one constant multiple of π/8. The
origin of N may be any symbol for which this holds, and N needs no reset when
the block is enabled or reset, because the block takes N mod 4 afresh from
the first whole symbol of every epoch. A carrier phase that is π/16 away from
this agreement leaves bit errors even without noise (Claystone-DMD
Demodulator: Design Review, R17).
