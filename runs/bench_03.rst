=================================================================
Run bench_03: Gated-Clock Bench and Mutants 10, 30, 90, 93 and 96
=================================================================

1 Run
=====

Three survivors of run release_02 leave a gated clock running where
Claystone-DMD Demodulator: Specification, section 7.5, closes its gate:
mutant 10 ties the test enable of channel 1's sample-path gate high, mutant
90 makes channel 1 stop its epoch in every cycle with ``ENABLE`` low, so that
the stop event never drains, and mutant 93 holds unit 0's datapath enable
high. None of them changes an output, and the top-level testbench sees the
ports alone. Commit 220f0ec adds ``tests/clock_gate_tb.sv``, a second bench
of ``demod`` declared as ``[[extra_bench]]`` in both sign-off
configurations, which watches the gated clocks themselves. The RTL and the
top-level testbench are unchanged, so the rev A1 patches apply as before.

The commands below ran on commit 220f0ec, with four cores.

::

    signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/bench -j 4
    taskset -c 0-3 make a1-bench

2 Probes on the gate cells
==========================

A first version of the bench named the cells' ``GCLK`` pins by hierarchical
reference. The design check accepted it, since it judges only the design's
own bench, and coverage ran it, but the mutant check simulates a flattened
netlist in which the hierarchy survives only in instance names, and stopped:

::

    ERROR mutants      0 of 1 items passed, 120 s
            error run: the bench does not build: %Error: tests/clock_gate_tb.sv:18:24:
            Can't find definition of 'g_channel' in dotted scope/variable: 'dut.g_channel'

The bench now binds a small probe module to every ``sg13g2_slgcp_1``. Each
probe reads its own path, which prints alike in both forms (for example
``clock_gate_tb.dut.g_channel[1].u_sample_gate.u_cell.u_probe``), and reports
the rising edges of the three gates that it recognises. The run fails unless
exactly one probe is found for each of them and each clock rises at some
point.

The bench holds the clocks to the following rules.

* A channel's sample clock does not rise from the release of
  ``rst_core_n`` until its first enable, nor after the 9th rising edge that
  follows the edge taking a disabling packet, until the next enable. A write
  acts at the channel's next beat (Claystone-DMD Demodulator: Ports and
  Registers, section 2.2), and the stop event that it makes leaves the path
  8 cycles later, as a symbol's word does (specification, section 2.4). The
  RTL's last edge came at the 9th edge in all 12 disables of both runs, so
  the bound is tight.
* Unit 0's datapath clock does not rise while every window whose span has
  completed at the input has shown its first beat at the port. A unit offers
  a window only once its last LLR pair is written, and takes no window
  before a span completes (sections 4.1 and 4.2), so the unit is idle then.

Each run resets the block, sends samples and reads to both disabled
channels for 300 cycles, then plays four steps: channel 0 alone at
20 Msym/s, disabled in mid-window after three windows; channel 1 alone,
disabled between the two samples of a symbol; both channels, disabled right
behind symbols at the full input rate; and both enabled without symbols,
then disabled. Samples keep arriving on each disabled channel. The runs
differ in the clk_dec phase and in the disable offsets.

::

    2253.3 ns: after reset: 0, 0 and 0 gated edges since the release
    16901.5 ns: channel 0 sample clock: last edge 9 edges after the disabling packet
    41812.8 ns: 7 windows, 38 responses, 4387 cycles with the unit idle
    41812.8 ns: datapath clock stopped at least 10 cycles ahead of a first beat at the port
    BENCH PASS

3 Results
=========

All five checks passed on both revisions. The lock check had nothing to
compare, since the working copy had no locked limits beside it. The figures
are listed below beside those of runs release_02 (rev A0) and a1_bench_03
(rev A1).

.. list-table:: Function checks before and after
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Rev A0, release_02
     - Rev A0, bench_03
     - Rev A1, a1_bench_03
     - Rev A1, bench_03
     - Bar
   * - Testbench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
     - every run
   * - Gated-clock bench runs
     - none
     - 2 of 2 pass
     - none
     - 2 of 2 pass
     - every run
   * - RTL simulation time, testbench runs
     - 18.8 s
     - 10.6 s
     - 13.4 s
     - 9.8 s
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
     - 28 of 30
     - 27 of 30
     - 28 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 17 of 20
     - 19 of 20
     - 14 of 20
   * - Survivors
     - 7, 10, 30, 90, 93, 96
     - 7, 30, 96
     - 7, 10, 30, 90, 93, 97
     - 7, 30, 97
     -

Each gated-clock run simulates 42 µs in 0.05 to 0.12 s. Mutants 10, 90 and
93 are caught by ``clock_gate_tb.seed=1`` in both revisions. Mutant 97 of
rev A1 is mutant 96 of rev A0. Each draw also had one mutant proved
equivalent and, in the whole draw, one set aside, as before. The sign-off
notes that an extra bench does not count at a release, where the design's
own bench alone still catches 27 of 30 and 17 of 20.

4 Checks seen to fail
=====================

Each caught mutant was run again from its ``mutants/runs/NUMBER.log.cmd``
in ``build/signoff/bench``:

::

    10: ERROR 60.7 ns: channel 1 sample clock rises on a channel kept disabled since the reset
    90: ERROR 27443.1 ns: channel 1 sample clock rises 10 edges after the disabling packet
    93: ERROR 60.7 ns: unit 0 datapath clock rises with the unit idle (0 spans complete, 0 windows at the port)

Mutant 93 fails at the release of the reset, so two faults were built into
copies of the RTL outside the repository to see the other parts of the
rules fail. A datapath enable that stays set after the unit's first start
failed both runs at the end of the first window, and a sample-path enable
held one cycle longer failed on all six disables of each run:

::

    ERROR 9366.7 ns: unit 0 datapath clock rises with the unit idle (1 spans complete, 1 windows at the port)
    ERROR 15537.4 ns: channel 0 sample clock rises 10 edges after the disabling packet

5 Mutants 30 and 96
===================

Mutant 30 inverts ``above_count[31]`` in ``window_dispatch``, the place of a
second window pushed in a cycle without a pick when 30 windows are queued.
Inverted, it writes 1 into entry 31 of the order queue in every such cycle
at any other count. Entry 31 is read only as the source of entry 30 when the
queue moves up, and every entry at or past the count is written by an append
before the count reaches it. Entries 30 and 31 therefore matter only with 31
or more windows queued, and the specification, section 4.4, lets each
channel queue at most 15. No legal input can tell the mutant apart, for the
reason that run bench_02 gives for mutant 7. A probe in a copy of
``window_dispatch`` outside the repository found the mutant's write in 48
cycles of the 12 testbench runs, and at most 29 queued windows
(test=long_stall).

Mutant 96 holds ``request2_valid`` high in the read enable of channel 0's
bank 2. The request's address stages have no reset and take the OR of the
valid requests, which is zero without one, so outside a reset the address
points at bank 2 only together with a valid request. The mutant differs only
within two edges after a core reset falls behind a bank-2 read request, when
the reset has cleared the valid but not the address. It then reads the bank
once more while the write queue and the valids of the read pipeline are held
at zero, so no write is displaced and the word is never used. A legal input
reaches it (a probe outside the repository saw it on 2 edges of
test=hazards, both in a core reset), but only the SRAM's pins change, while
the logic behind them is in reset, and no directed case at the ports can
catch it. The mutant check sets such changes aside when its analysis
finishes, which it did not on this design.

6 Not run
=========

Gate-level simulation, equivalence, the layout checks and the own checks were
not run. The gated-clock bench runs on the RTL only, in the coverage and
mutant checks, with ``scan_en`` at 0 and one unit. It does not judge the 64
reversal-row gates, a gated clock that starts too late, or a datapath clock
that stops fewer than 10 cycles late, since its idle rule is read at the
ports. The specification gives the closing of the sample-path gate as about
8 cycles after a disable, and the bench's bound of the 9th edge after the
packet's rests on the derivation in section 2 rather than on a stated
figure.
