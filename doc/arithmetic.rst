3 Trellis and arithmetic
========================

The receiver works on the tilted phase of the signal with the 3RC pulse
truncated to the middle interval of its three symbols. Each symbol then moves
one of 16 phase states, spaced π/8 apart, and the trellis repeats over the two
modulation indices. Samples are de-tilted and matched-filtered as they arrive,
the forward-backward units form branch metrics from the stored filter outputs,
and two max-log LLRs leave each unit per symbol. Every operation below is
integer arithmetic and is reproduced exactly by the reference model.

3.1 Waveform and trellis
------------------------

A symbol u (0 to 3) carries the bits b1 and b0 as u = 2·b1 + b0 and is sent as
the data symbol a = 2u − 3. The symbol in slot n has index n mod 2 and
modulation index h = k/16, with k = 4 for even slots and k = 5 for odd ones.
The transmitted phase is φ(t) = 2π Σ h\ :sub:`i` a\ :sub:`i` q(t − iT), where
q is the 3RC phase pulse, rising from 0 to 1/2 over 3T.

The trellis models the symbol of slot n over the middle interval of its pulse,
from (n+1)T to (n+2)T, counting earlier symbols as complete and later ones as
not yet begun. Its state φ\ :sub:`n` (0 to 15, in units of π/8) advances as
φ\ :sub:`n+1` = (φ\ :sub:`n` + k\ :sub:`n` u\ :sub:`n`) mod 16. The
down-converter delivers the two samples of the symbol in slot n at the
following instants, where the neglected parts of the neighbouring pulses are
small (q(T/4) = 0.002 and 1/2 − q(9T/4) = 0.045).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Sample h
     - ``sym``
     - Instant
   * - 0
     - 1
     - (n + 1.25) T
   * - 1
     - 0
     - (n + 1.75) T

Samples taken at the start and middle of the interval instead leave decision
errors on a noise-free signal.

3.2 De-tilt
-----------

Sample h of slot n is rotated by e\ :sup:`+jπp/32` with the phase index

   p = (54·⌊n/2⌋ + P[n mod 2][h]) mod 64,

where P is given below. The step of 54 per pair of slots (27π/16) equals the
tilt that the signal accumulates over one symbol of each index. The offsets
within a pair need not match the tilt, because the filter coefficients absorb
any fixed phase per index and sample.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Slot parity
     - P, sample 0
     - P, sample 1
   * - Even (k = 4)
     - 0
     - 12
   * - Odd (k = 5)
     - 24
     - 39

With c = round(127·cos(πp/32)) and s = round(127·sin(πp/32)), the rotated
sample is

   | y\ :sub:`I` = sat10((x\ :sub:`I`·c − x\ :sub:`Q`·s + 64) >>> 7),
   | y\ :sub:`Q` = sat10((x\ :sub:`I`·s + x\ :sub:`Q`·c + 64) >>> 7),

where sat10 limits to −512 to 511.

The tilt of 3πk/16 per symbol is not a multiple of the state step, and it
returns to the π/8 grid only every four symbols, so the de-tilt phase must be
taken from the symbol's place in the down-converter's four-symbol period and
not from its index alone. The slot number n agrees with the down-converter's
symbol number N modulo 4 (section 2.3), so the phase index of slot n differs
from that of N by a multiple of 4, a whole number of state steps. This offset
stays constant unless more than three symbols in a row are lost, and it only
rotates the states, which the equal starting metrics absorb. A count two
slots off N would instead leave every sample π/16 off the grid, midway between
two states. A path through the neighbouring state then scores as well as the
true one, and errors appear even without noise.

3.3 Matched filters
-------------------

For each symbol, ``mf_bank`` correlates the two de-tilted samples with the four
reference waveforms of the slot's index:

   | z\ :sub:`u,I` = sat127((Σ\ :sub:`h` (y\ :sub:`h,I`·C − y\ :sub:`h,Q`·S) + 512) >>> 10),
   | z\ :sub:`u,Q` = sat127((Σ\ :sub:`h` (y\ :sub:`h,I`·S + y\ :sub:`h,Q`·C) + 512) >>> 10),

with C and S taken from [index][u][h]. sat127 limits to −127 to 127 and never
gives −128, so that ``bm_gen`` may negate any output. The
coefficient C + jS is round(127·e\ :sup:`−jψ`) with

   ψ = 2π (k/16)(2u − 3) q(T + τ\ :sub:`h`) + π (P[index][h] − 24·index)/32,

where τ\ :sub:`0` = T/4 and τ\ :sub:`1` = 3T/4. The table below lists the
coefficient pairs (C, S).

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Index
     - u
     - Sample 0
     - Sample 1
   * - 0
     - 0
     - (89, 91)
     - (118, 48)
   * - 0
     - 1
     - (123, 33)
     - (101, −78)
   * - 0
     - 2
     - (123, −33)
     - (−16, −126)
   * - 0
     - 3
     - (89, −91)
     - (−117, −50)
   * - 1
     - 0
     - (69, 106)
     - (113, 59)
   * - 1
     - 1
     - (120, 41)
     - (86, −93)
   * - 1
     - 2
     - (120, −41)
     - (−67, −108)
   * - 1
     - 3
     - (69, −106)
     - (−122, 36)

At an input amplitude of 400 the output for the sent symbol has a magnitude of
95 to 100. At 511, the largest amplitude that the 10-bit input holds on every
phase, it reaches 121 to 127, so the outputs saturate only when the input is
clipped or carries noise peaks. The four outputs are stored in the 64-bit word
of the slot as given in section 2.4.

3.4 Branch metrics
------------------

The branch metric of state φ and symbol u is derived from
128·Re{z\ :sub:`u`·e\ :sup:`−jπφ/8`}. ``bm_gen`` computes the four base
rotations m = 0 to 3,

   | re\ :sub:`m` = z\ :sub:`I`·C\ :sub:`m` + z\ :sub:`Q`·S\ :sub:`m`,
   | im\ :sub:`m` = z\ :sub:`Q`·C\ :sub:`m` − z\ :sub:`I`·S\ :sub:`m`,

and takes the raw value re\ :sub:`m`, im\ :sub:`m`, −re\ :sub:`m` or
−im\ :sub:`m` for φ = m, m+4, m+8 or m+12. The rotation constants are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - m
     - C\ :sub:`m`
     - S\ :sub:`m`
   * - 0
     - 128
     - 0
   * - 1
     - 118
     - 49
   * - 2
     - 91
     - 91
   * - 3
     - 49
     - 118

The metric is γ(φ, u) = min(max((raw + 8704) >>> 10, 0), 31), an unsigned
5-bit value. The raw value lies within ±23,114 and fits 16 bits signed, also
after the offset, and its largest value, 127·(91 + 91), maps to exactly 31. The upper
limit therefore never acts, and only states opposed to the received phase are
limited at 0.

3.5 State metrics
-----------------

State metrics are 8-bit values that wrap modulo 256. The forward recursion of
a window starts with α\ :sub:`64w`\ (s) = 0 for all s and computes

   α\ :sub:`n+1`\ (s) = max\ :sub:`u` [α\ :sub:`n`\ (s − k\ :sub:`n` u) + γ\ :sub:`n`\ (s − k\ :sub:`n` u, u)].

The backward recursion runs on negated labels, β′(s) = β(−s), so that it uses
the same predecessors s − k\ :sub:`n` u. It starts with
β′\ :sub:`64w+112`\ (s) = 0 and computes

   β′\ :sub:`n`\ (s) = max\ :sub:`u` [β′\ :sub:`n+1`\ (s − k\ :sub:`n` u) + γ\ :sub:`n`\ (−s, u)].

State labels are taken modulo 16 and sums modulo 256. Metric a is the larger
of a and b when (a − b) mod 256 lies in 1 to 127. Because every state reaches
every other in two steps, the metrics of one step span at most 2·31 = 62, and
the four candidates of a compare-select differ by at most 93, so the modulo
comparison always selects the true maximum. The reference model reaches both
bounds exactly with branch metrics of only 0 and 31, and it checks every
selection against an unbounded computation.

Each forward-metric SRAM address j holds α\ :sub:`64w+16+j`. SRAM 0 holds
states 0 to 7 and SRAM 1 states 8 to 15, with state s in bits
8·(s mod 8)+7 to 8·(s mod 8).

3.6 LLRs
--------

The LLRs of slot n use α\ :sub:`n` from the SRAMs and β\ :sub:`n+1`\ (s) =
β′\ :sub:`n+1`\ (−s) from the backward recursion, each normalized to state 0
and read as signed 8-bit values in −62 to 62:

   | a(s) = signed8(α\ :sub:`n`\ (s) − α\ :sub:`n`\ (0)),
   | b(s) = signed8(β\ :sub:`n+1`\ (s) − β\ :sub:`n+1`\ (0)).

For each symbol,

   M\ :sub:`u` = max\ :sub:`s` [a(s) + γ\ :sub:`n`\ (s, u) + b((s + k\ :sub:`n` u) mod 16)],

which lies in −124 to 155, so the differences below need 10 bits signed. The
two LLRs are

   | LLR\ :sub:`1` = sat6(max(M\ :sub:`2`, M\ :sub:`3`) − max(M\ :sub:`0`, M\ :sub:`1`)),
   | LLR\ :sub:`0` = sat6(max(M\ :sub:`1`, M\ :sub:`3`) − max(M\ :sub:`0`, M\ :sub:`2`)),

where sat6 limits to −32 to 31. A positive LLR favours a 1. The shift
``LLR_SHIFT`` ahead of sat6 is 0, because the differences of a noise-free
stream reach about 31 and any shift would leave half of the 6-bit range unused.
Units deliver these values, and the output stage clips them (section 5).

3.7 Constants
-------------

The package ``demod_tables_pkg`` holds the constants below and the tables of
sections 3.2 to 3.4 as functions (``dt_phase``, ``detilt_cos``, ``detilt_sin``,
``mf_cos``, ``mf_sin``, ``bm_cos``, ``bm_sin``). The script ``gen_tables.py``
of the reference model generates it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Constant
     - Value
     - Use
   * - ``DT_SHIFT``
     - 7
     - Right shift of the de-tilt products
   * - ``DT_PAIR_STEP``
     - 54
     - De-tilt phase step per pair of slots, in π/32
   * - ``MF_SHIFT``
     - 10
     - Right shift of the matched-filter sums
   * - ``MF_LIMIT``
     - 127
     - Saturation of the matched-filter outputs
   * - ``BM_OFFSET``
     - 8704
     - Offset added to the raw branch metric
   * - ``BM_SHIFT``
     - 10
     - Right shift of the offset branch metric
   * - ``BM_MAX``
     - 31
     - Upper limit of the branch metric
   * - ``LLR_SHIFT``
     - 0
     - Right shift of the metric differences

3.8 Reference performance
-------------------------

The reference model decodes the stream below with the constants above. The
input amplitude is 400. Before rounding to 10 bits, the model adds white
Gaussian noise of standard deviation A/√(2·Eb/N0) on each of I and Q of every
sample, A being the input amplitude, so that Eb = A² with two samples and two
bits per symbol. An LLR of 0 counts as an error.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input
     - Symbols
     - Bit errors
     - Bit error rate
   * - Noise-free
     - 20,480
     - 0
     - 0
   * - Noise-free, amplitude 640, I and Q clipped
     - 4,096
     - 0
     - 0
   * - Eb/N0 = 6 dB
     - 40,000
     - 7,783
     - 9.7·10\ :sup:`−2`
   * - Eb/N0 = 8 dB
     - 40,000
     - 2,157
     - 2.7·10\ :sup:`−2`
   * - Eb/N0 = 10 dB
     - 40,000
     - 361
     - 4.5·10\ :sup:`−3`
   * - Eb/N0 = 12 dB
     - 40,000
     - 50
     - 6.3·10\ :sup:`−4`

Above an amplitude of about 680, the separate clipping of I and Q bends the
phase far enough that a few errors appear without noise.
