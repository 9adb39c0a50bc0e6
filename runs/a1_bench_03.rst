============================================================
Run a1_bench_03: Faults under INVERT and Back-to-Back Resets
============================================================

1 Run
=====

Two gaps in the tests were closed without a change to the RTL or to
``eco/a1_rtl.patch``. In rev A1 a lost second sample and an orphan inside an
inverted epoch were tested in the model alone, and a reset asserted again
shortly after its release was met only by the random resets of the FIFO
reset check, which drives the FIFO and its synchronizers without the rest of
the design.

Commit ccab4c0 adds the inverted epoch with framing faults to the rev A1
vectors and to test=respin. Commit 14cf1e9 adds back-to-back pulses to
test=reset_core and test=reset_dec of rev A0, and commit 3d14fc0 carries the
rev A1 bench patch over to that testbench. The commands below ran, the
rev A0 run on commit 14cf1e9 and the others on commit 3d14fc0, whose rev A0
sources are the same. Each sign-off run is the command of ``make bench`` or
``make a1-bench`` with its own output folder and the core count pinned.

::

    python3 -m pytest model -q
    signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/a0-bench-03 -j 3
    make a1-sources
    signoff run signoff/demod_a1.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/a1-bench-03 -j 3

2 Framing faults in an inverted epoch
=====================================

Test=respin ends with a 760-symbol epoch on each channel, channel 0 at the
full sample rate and channel 1 at the nominal rate. The events of channel 0
are listed below. Channel 1 runs plain and never writes ``INVERT``.

.. list-table:: Channel 0 events in the last part of test=respin
   :header-rows: 1
   :widths: 14 56 30

   * - Symbol
     - Event
     - Windows that see it
   * - 99
     - ``INVERT`` set between the two samples
     - 0 and 1
   * - 250
     - Second sample lost while set
     - 3 skipped, 4 onward inverted
   * - 400
     - Orphan second sample while set
     - 5 and 6
   * - 460
     - ``INVERT`` cleared between the two samples, then an orphan
     - 6
   * - 520
     - ``INVERT`` set after the lone first sample of a symbol that loses
       its second
     - 7 and 8 skipped, 9 and 10

The down-converter's samples arrive conjugated over symbols 100 to 460 and
from 521 on, the symbols that ``INVERT`` covers under the per-symbol rule.
The generator now places a write by symbol and sample, and it asserts that
the model skips windows 3, 7 and 8, counts four framing errors and decodes
every other window without a bit error at 12 dB. Three model tests check the
epoch: the faults and writes fall where stated, every sample-buffer word
equals that of a stream conjugated by hand over those symbols, windows 1
and 6 differ under the per-sample rule, and the plain epoch of channel 1
decodes without a bit error. The bench compares every window with the model
and reads ``INVERT``, the counters and ``FRAMING_ERRORS`` at a quiet point
after symbol 300 and at the end.

3 Back-to-back resets
=====================

A new testbench task pulses a pin twice in mid-traffic, at beat 30 of a
window or on a stalled beat. The second pulse falls 1 to 2 ns after the
chosen rising edge following the first release, and every pin edge is kept
at least 0.4 ns from a rising edge of either clock. The cases are listed
below.

.. list-table:: Back-to-back pulses
   :header-rows: 1
   :widths: 16 20 34 30

   * - Run
     - Pins
     - Second pulse after the first release
     - Pulse lengths (ns)
   * - reset_core
     - ``rst_core_n``
     - 1, 3, 5 and 9 clk_core edges
     - 40 and 5, 5 and 60, 40 and 5, 5 and 60
   * - reset_dec
     - ``rst_dec_n``
     - 2 and 6 clk_dec edges
     - 5 and 40, 40 and 5
   * - reset_dec
     - both together
     - 2 and 6 clk_core edges
     - 40 and 5, 5 and 60

A pulse grows by up to 2 ns where its edges are moved off a clock edge. With
one clk_core edge the second pulse falls before the reset synchronizer has
released, with three it falls in the dead time of the inputs, with five the
write at the 4th edge has been taken, and nine edges lie well before the
19th, by which the FIFO's clear handshake must have ended. Between two core
pulses each channel writes at every edge, ``ENABLE`` on channel 0 and
``CLIP`` and ``INVERT`` in turn on channel 1. The dead-time script runs after
the second release, with its reads moved to the 11th edge when
``rst_dec_n`` rises as well. The counters and registers must then read their
reset values, so a write taken between the pulses must have been undone,
and the next epochs of both channels must decode against the model. The
generator adds four 260-symbol rounds to reset_core and three to reset_dec.
Lines of the rev A1 runs of reset_core, reset_dec and respin:

::

    76134.0 ns: pulses of 5.0 and 60.0 ns on rst_core_n, the second 9 clk_core edges after the first ends, on a stalled beat
    99616.6 ns: quiet point at the end: 6 windows received
    86382.0 ns: pulses of 5.0 and 60.0 ns on both reset pins, the second 6 clk_core edges after the first ends, on a stalled beat
    109858.2 ns: quiet point at the end: 36 windows received
    178792.8 ns: quiet point with channel 0 inverted past a lost second sample: 71 windows received
    209096.3 ns: quiet point after the orphans and the writes beside framing faults: 84 windows received

A temporary monitor of ``ENABLE``, ``CLIP`` and ``INVERT``, built outside the
repository, showed the writes at the 4th edge taken in the 5-edge case and
those from the 4th edge on in the 9-edge case, each cleared by the second
pulse. With 1 or 3 edges no write was taken.

4 Results
=========

All five checks passed on both revisions, and the model tests passed 88 of
88. The figures are listed below beside those of runs bench_02 (rev A0) and
a1_bench_02 (rev A1).

.. list-table:: Function checks before and after
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Rev A0, bench_02
     - Rev A0, a1_bench_03
     - Rev A1, a1_bench_02
     - Rev A1, a1_bench_03
     - Bar
   * - Testbench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
     - every run
   * - RTL simulation time, all runs
     - 14.8 s
     - 15.4 s
     - 11.6 s
     - 13.4 s
     - 40 s
   * - Line coverage
     - 100% (948 of 948)
     - 100% (948 of 948)
     - 100% (966 of 966)
     - 100% (966 of 966)
     - 90%
   * - Branch coverage
     - 98.7% (312 of 316)
     - 98.7% (312 of 316)
     - 98.8% (326 of 330)
     - 98.8% (326 of 330)
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14 of 20
   * - Decoding rate, test=workload
     - 50.34 Msym/s
     - 50.34 Msym/s
     - 50.34 Msym/s
     - 50.34 Msym/s
     - 40 Msym/s

No new test failed on the RTL. The survivors are those of runs bench_02 and
a1_bench_02: 7, 10 and 30 in the whole draw, and 90, 93 and 96 (97 in rev
A1, the same read-hit mutant of ``sample_buffer``) in control logic. Each
draw also had one mutant proved equivalent and, in the whole draw, one set
aside. The draws and their survivors are unchanged, so the new cases caught
no mutant that was missed before. The simulation times were taken while the
machine's other cores ran layout jobs.

5 Checks seen to fail
=====================

The rev A1 sources were built outside the repository with the filter XORs
driven by ``invert`` alone, which is the per-sample rule. Test=respin failed
in its earlier parts, as in run a1_bench_02, and on windows 1 and 6 of the
new epoch, the two that hold a write between a symbol's samples:

::

    ERROR 163038.0 ns: channel 0 window at 162534.0 ns matches no model window (clip levels 31);
        next window 1 of epoch 6 differs at beat 12: seen 50b expected 58b (raw 58b)
    ERROR 184830.0 ns: channel 0 window at 184326.0 ns matches no model window (clip levels 31);
        next window 6 of epoch 6 differs at beat 51: seen 48a expected 4ca (raw 4ca)

With the per-sample rule in a copy of the model and the generator's
bit-error assertions taken out, the new test against the hand-conjugated
stream failed, as did the earlier tests of that rule. With the first
conjugated stretch of the new epoch starting at symbol 99, or ending before
symbol 460, the generator's assertion counted 9 and 5 bit errors.

A first version of the reset_dec run expected the dead-time reads at the
4th and 5th edges to be answered after both pins rose together. They went
unanswered after the 6-edge case, which the specification allows, since a
read up to the 10th edge after ``rst_dec_n`` rises may be dropped. The reads
now wait for the 11th edge.

With one LLR of window 0 of the last round changed in a copy of the vectors,
test=reset_core and test=reset_dec of rev A0 each failed at that window, so
the windows after the back-to-back pulses are compared with the model. A
first change in reset_core, from −14 to −13, passed unseen, because the
dead-time script leaves channel 0 at clip level 5 and both values clip to
−6. Channel 0's windows that follow a core reset in that run are therefore
checked only within −6 to 5.

6 Not run
=========

Gate-level simulation, equivalence, the layout checks and the own checks were
not run. The back-to-back cases are directed at a few gaps and pulse lengths
chosen by hand, at the rated clock periods and one clk_dec phase (seed 1),
and none of them pulses one pin while the other is in its dead time.
