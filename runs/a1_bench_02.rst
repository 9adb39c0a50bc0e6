======================================================
Run a1_bench_02: Rev A1 Inversion from the Next Symbol
======================================================

1 Run
=====

Commit d51cd4c changed ``eco/a1_rtl.patch`` so that a symbol's second sample
takes the ``INVERT`` value of its first, and a write between the two samples
applies from the next symbol (design review R13). The reference model still
applied a write from the next sample beat, so the respin vectors expected the
old rule. Commits 3b91ed8, 7233ee3 and 2cc2265 bring the model, its tests, the
vectors and the rev A1 testbench patch to the new rule.

``make a1-sources`` wrote the rev A1 sources of commit 2cc2265, and
``signoff run signoff/demod_a1.toml --only lock,design,bench,coverage,mutants
-j 4`` ran on them, which is the command of ``make a1-bench`` with the core
count pinned. ``python3 -m pytest model -q`` ran on the same commit.

2 Model and vectors
===================

The model now inverts a symbol's first sample with the value held when it
arrives and keeps that value for the symbol's second sample. A lost second
sample leaves the next first sample to take the current value, and an orphan
second sample is dropped as before, so neither changes the rule. The model
tests cover a write between the samples of a symbol in both directions, at
the first symbol of an epoch, and beside a lost second sample and an orphan,
comparing every sample-buffer word with a hand-conjugated stream.

In the respin vectors, channel 0's samples arrived conjugated from symbol 451
to 559 while ``INVERT`` was set between the samples of symbol 451 and cleared
between those of symbol 560. Under the per-symbol rule that left symbols 451
and 560 decoded with the wrong sign, 10 bit errors in the model. The
conjugated stretch now runs from symbol 452 to 560, the symbols that
``INVERT`` covers, and both inverted epochs decode without a bit error. The
generator asserts this. Only ``respin.hex`` changed when every vector file was
generated again.

3 Results
=========

All five checks passed, and the model tests passed 85 of 85. The figures are
listed below beside those of run a1_bench_01, which ran on the per-sample
patch.

.. list-table:: Rev A1 function checks, runs a1_bench_01 and a1_bench_02
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - a1_bench_01
     - a1_bench_02
     - Bar
   * - Testbench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - every run
   * - RTL simulation time, all runs
     - 10.7 s
     - 11.6 s
     - 40 s
   * - Line coverage
     - 100%
     - 100% (966 of 966)
     - 90%
   * - Branch coverage
     - 98.8%
     - 98.8% (326 of 330)
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20 (1 proved equivalent)
     - 14 of 20
   * - Decoding rate, test=workload
     - 50.34 Msym/s
     - 50.34 Msym/s
     - 40 Msym/s

Test=respin matched the model on all 65 windows:

::

    94053.0 ns: quiet point with channel 0 inverted: 37 windows received
    124920.7 ns: quiet point after channel 0 cleared INVERT: 51 windows received
    144532.7 ns: quiet point with channel 1 inverted from its first sample: 60 windows received
    157902.5 ns: quiet point with channel 1 inverted from the symbol after a mid-symbol write: 65 windows received

The survivors are the six of run a1_bench_01: 7, 10 and 30 in the whole
draw, and 90, 93 and 97 in control logic, where 97 is the read-hit mutant of
``sample_buffer`` that run a1_bench_01 numbered 96. The draw now holds
mutant 100, the load condition of ``invert_held`` inverted, which test=respin
caught.

4 Checks seen to fail
=====================

The model with the per-sample rule of commit d51cd4c failed 8 of the 85
tests: the five cases of the new model tests that hold a write between a
symbol's samples, and the three vector tests that generate the respin
epochs, each at the generator's bit-error assertion. The two cases with the
write between symbols passed, as they must. With that assertion also taken
out of a local copy, the vector test of the writes between samples failed on
its own check, and so did the check that ``respin.hex`` is current.

The rev A1 sources were also built in a copy outside the repository with
``invert_used`` tied to ``INVERT``, which is the per-sample rule, and the
design and bench checks ran on that copy. Test=respin failed in both parts,
and the other 11 runs passed:

::

    ERROR 109646.0 ns: channel 0 window at 109142.0 ns matches no model window (clip levels 31);
        next window 6 of epoch 2 differs at beat 36: seen 204 expected 2c4 (raw 2c4)
    ERROR 150950.0 ns: channel 1 window at 150446.0 ns matches no model window (clip levels 31);
        next window 5 of epoch 5 differs at beat 0: seen 238 expected 277 (raw 277)

5 Not run
=========

Gate-level simulation, equivalence and every layout check were not run, and
neither were the own checks. Runs eco_08, signoff_07 and eco_09 mapped the
earlier patch, with one flop per channel, and no ECO of the second flop has
been run. A write between the samples of a symbol that then loses its second
sample, or is followed by an orphan, is tested in the model alone, since the
testbench plays no framing fault in an inverted epoch.
