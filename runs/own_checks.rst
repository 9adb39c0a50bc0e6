=============================================
Claystone-DMD Demodulator: Own Checks
=============================================

1 Checks
========

Four checks cover what the sign-off command does not measure. Each is a make
target in the section "Own checks" of the Makefile, and ``make own-checks``
runs all four. A check fails when a file is missing, a tool stops or a line
that it reads does not parse.

The following table lists the checks and what each one judges.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Files
     - Check
   * - ``scan-shift``
     - ``tests/scan_shift_tb.sv``, ``tests/sg13g2_slgcp_1.v``,
       ``scripts/write_netlist.tcl``
     - Shift mode on a netlist (scan_en = 1, test_mode = 1, both clocks at
       20 MHz). A random pattern goes into all eight chains at once, and each
       chain must return it at scan_out after exactly the length that
       ``scan_chains.txt`` gives it, with at least 257 bits compared. The
       clock gate model fails on any edge at which its test enable is not
       high, so every gate must take scan_en.
   * - ``reset-x``
     - ``tests/reset_x_tb.sv``
     - Four-state RTL simulation in Icarus with the SRAM models built with
       FUNCTIONAL and the kit's Verilog for ``sg13g2_slgcp_1``. Both resets
       are released apart and the dead time is waited out. From then on,
       llr_valid, llr_chan, llr_type, llr_first and scan_out must be known at
       every clk_dec edge, for 400 idle cycles, then 1,200 cycles of samples
       on both channels, then ``rst_dec_n`` and later ``rst_core_n`` alone
       in mid-traffic. llr_valid must also be low while both resets are
       held, and LLR beats must leave the block at first and after each
       reset alone. No gated clock (both sample paths, the datapath and the
       64 reversal rows of unit 0) may rise in the idle cycles after reset
       once 20 have passed. After more traffic both channels are disabled,
       the sample-path clocks must then be stopped from the 16th cycle on,
       and every gated clock once no LLR beat has left for 300 cycles.
   * - ``fifo-reset``
     - ``tests/fifo_reset_tb.sv``, ``tests/sync_2ff_random.sv``
     - ``llr_fifo`` with both ``rst_sync`` in Icarus, with every
       ``sync_2ff`` replaced by a model whose bits resolve one edge late at
       random. 400 rounds of short, long, overlapping and bursts of resets of
       either pin, and of pulses that fall up to 0.6 ns before an edge of the
       pin's own clock, with writes and ``llr_ready`` at random, for seeds 1
       to 4. When ``rst_core_n`` falls within 0.3 ns of a clk_core edge, the
       writer offers a corrupt word across that edge, as a merge cleared
       inside the setup window would. Every word taken must be newer than the
       last, written already, written after the last clear of the write
       pointer and never a corrupt one, no word may be skipped except across a
       clear, the memory write enable must not change at the instant
       ``rst_core_n`` falls, and words must flow again after the last reset.
       The run prints the dead times of a core reset.
   * - ``floorplan-figures``
     - ``scripts/floorplan_figures.tcl``, with ``scripts/check_spares.tcl``
     - Starting utilisation (from the floorplan's area report) and the
       database's utilisation without spacer cells, the spare share and
       60 µm coverage of the database's rows, and for each clock at the slow
       corner the mean register arrival, the spread of the register
       arrivals with the memories left out, the worst clock pin slew and the
       SRAM lead, each against the clock tree targets (Claystone-DMD
       Demodulator: Specification, section 7.3). A database whose clock nets
       drive more loads than the fanout limit of 8, or that has no clock
       buffer, fails as having no clock tree. With ``FIGURES_SPEF`` the
       arrivals are taken on the extracted parasitics, and a SPEF that cannot
       be read, or that leaves any clock tree net without wire, fails.

The spare share is that of ``check_spares.tcl``, which counts every instance
but the macros, filler and decap cells included.

The gated clocks are checked in ``reset-x`` and not in the testbench, because
a gate that stays open changes no port and the testbench may not reach inside
the design.

The netlist is a make variable, ``SCAN_NETLIST``, which defaults to the placed
database written out as Verilog. The database of the figures is
``FIGURES_ODB``, with optional extracted parasitics in ``FIGURES_SPEF``.
Neither target rebuilds a database, so that a check never starts the flow.

Icarus 13 cannot elaborate mf_bank's de-tilt function, whose ports are
unpacked arrays. The reset check therefore simulates that one module as Yosys
translates it (read_slang), at the event width that demod gives it, and every
other module as written.

The placed netlist names each tie cell after the net that it drives, which
Verilator rejects (``Instance has the same name as variable``). The scan check
renames those instances in its copy of the netlist.

2 Results
=========

The checks ran on the rev A0 build with FB_UNITS = 1, and the table below
gives their results.

.. list-table:: Results
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Input
     - Result
   * - ``scan-shift``
     - ``3_place.odb`` as Verilog
     - Passed. Chains 0 to 6 return the pattern after 1,224 shifts and
       chain 7 after 53. Build 88 s, simulation 0.1 s.
   * - ``scan-shift``
     - ``4_cts.odb`` as Verilog
     - Passed, through the clock tree, with the same lengths.
   * - ``reset-x``
     - RTL
     - Passed. No unknown control output, 448 LLR beats in 7 windows.
       Build and simulation 90 s.
   * - ``reset-x``
     - RTL with the LLR FIFO clear handshake
     - Passed. No unknown control output, 448 LLR beats in 7 windows, then
       256 beats after the decoder reset and 256 after the core reset.
       Build and simulation 103 s.
   * - ``reset-x``
     - RTL with the pair bit and the gated-clock checks
     - Passed. No unknown control output, 450 LLR beats in 9 windows, then
       258 after each reset alone. No gated clock rose in the 380 idle
       cycles after reset, the sample paths took their last edge 9 cycles
       after the disable beats, and no gated clock rose in 100 cycles with
       the output quiet. Build and simulation 110 s. Before the traffic
       sent the pair bit, the check failed on this RTL with no LLR beat,
       since every second symbol was a pair break.
   * - ``fifo-reset``
     - RTL with the LLR FIFO clear handshake
     - Passed on seeds 1 to 4, with 4,193 to 4,416 words each and no error.
       4 s.
   * - ``fifo-reset``
     - RTL with the write side stopped by the synchronized core reset
     - Passed on seeds 1 to 4, with 4,146 to 4,304 words and 29 to 33
       corrupt words offered each, and no error. Words written before
       ``rst_core_n`` falls are offered up to the 8th clk_dec edge, and the
       FIFO takes words again from the 17th to 19th clk_core edge after it
       rises (seeds 1 to 8). 4 s.
   * - ``floorplan-figures``
     - ``3_place.odb``
     - Failed as intended, with no clock tree on either clock. Utilisation
       46.0% at the start and 52.8% placed. Spares are 7.30% of 63,466
       instances, and every row point lies within 60 µm of each spare type.
   * - ``floorplan-figures``
     - ``4_cts.odb``
     - Passed. Utilisation 56.1%, spares 6.93% of 66,854 instances, coverage
       as placed.
   * - ``floorplan-figures``
     - ``6_final.odb`` of run route_07 with its extraction
     - Failed on the clock tree targets added since: clk_core 3.109 ns
       mean and 0.891 ns spread, clock pin slew 0.244 ns, SRAM lead 0.491
       to 0.637 ns. Every one of the 2,177 clock tree drivers had extracted
       wire (run cts_05).
   * - ``floorplan-figures``
     - ``4_cts.odb`` of the own tree, run cts_05
     - Failed on skew (0.205 ns against 0.20) and on the SRAM lead of CH1's
       banks 0 to 2 (0.553 ns against 0.60). clk_core 2.342 ns mean, clock
       pin slew 0.126 ns; clk_dec 1.555 ns and 0.066 ns.
   * - ``scan-shift``
     - ``6_final.v`` of run release_02
     - Passed. Chains 0 to 6 return the pattern after 1,326 or 1,327
       shifts and chain 7 after 59 (``SCAN PASS 8 chains, 1583 shifts``).
   * - ``reset-x``
     - RTL at commit 559d1e0, in run release_02
     - Passed (``RESET X PASS``), 258 LLR beats after each reset and no
       unknown control sample.
   * - ``fifo-reset``
     - RTL at commit 559d1e0, in run release_02
     - Passed on seeds 1 to 4, with 4,146 to 4,304 words, 29 to 33 corrupt
       words offered at a reset edge, and no error.
   * - ``floorplan-figures``
     - ``6_final.odb`` of run release_02
     - Failed 7 items on the stock tree: clk_core 3.785 ns mean insertion
       and 0.661 ns skew, clock pin slew 0.187 ns, SRAM lead 0.671 to
       0.839 ns; clk_dec 1.924 ns, 1.204 ns and 0.437 ns. Utilisation 57.8%
       from 46.0% at the start; spares 6.32% of 73,750 instances, every row
       point within 60 µm of each type.

The clock figures of ``4_cts.odb`` below are at the slow corner with
placement parasitics, so they are estimates until the routed database and its
extraction are checked.

.. list-table:: Clock figures of 4_cts.odb
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clk_core
     - clk_dec
   * - Clock buffers
     - 2,523
     - 12
   * - Insertion delay, mean
     - 3.047 ns
     - 0.919 ns
   * - Insertion delay, range over flops
     - 2.868 to 3.307 ns
     - 0.916 to 0.920 ns
   * - Skew over flops
     - 0.439 ns
     - 0.004 ns
   * - SRAM clock ahead of the flop mean
     - 0.817 to 0.888 ns
     - none

The routed database ``6_final.odb`` and the final netlist ``6_final.v`` do not
exist yet, so neither check has run on them.

3 Seen to Fail
==============

Each check was run once on a deliberately broken copy of its input, kept in
the build folder, and the following table gives what it reported.

.. list-table:: Broken inputs
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Broken input
     - Report
   * - ``scan-shift``
     - ``u_fifo.u_write_gray_sync.stage1[3]`` takes its scan input from the
       flop before its predecessor, so chain 7 loses a flop.
     - ``chain 7 ... 717 wrong  arrives after 52 shifts  FAIL``, exit 1.
   * - ``scan-shift``
     - The test enable of the channel 0 sample gate is tied low.
     - ``clock gate ... u_sample_gate.u_cell: test enable is 0 during
       shift``, exit 1.
   * - ``scan-shift``
     - A chain list with ``12x4`` as a length, and a netlist that does not
       exist.
     - ``unparsed: chain 3 ...`` and ``no netlist``, exit 1.
   * - ``reset-x``
     - ``llr_fifo`` without the reset of its output word.
     - ``llr_chan x llr_type x llr_first x``, ``RESET X FAIL 747 unknown
       control samples``, exit 1.
   * - ``reset-x``
     - ``llr_fifo`` whose read side acknowledges a write-side hold only while
       it holds its own.
     - ``core reset: 0 LLR beats after it``, ``RESET X FAIL no LLR beat after
       the core reset``, exit 1.
   * - ``reset-x``
     - ``llr_fifo`` whose read pointer is never cleared.
     - ``RESET X FAIL no LLR beat left the block``, with 1,784 unknown
       control samples, exit 1.
   * - ``fifo-reset``
     - ``llr_fifo`` whose write pointer is cleared at the core reset pin.
     - One error each on seeds 1 and 3, an old word after a newer one
       (``word 4727 after 4742``), exit 1.
   * - ``fifo-reset``
     - ``llr_fifo`` of the clear handshake alone, whose hold flag and
       synchronizers clear at once at the core reset.
     - 161 and 185 errors on seeds 1 and 2, each ``memory write enable
       changed with rst_core_n between clk_core edges``. The corrupt words
       offered at the reset edge are not taken there, because a zero-delay
       simulation sets the hold flag before the edge. Exit 1.
   * - ``fifo-reset``
     - ``llr_fifo`` that publishes the write pointer at the store.
     - 11 and 2 errors on seeds 1 and 2, among them ``corrupt word 32487
       taken at the reset edge``, exit 1.
   * - ``fifo-reset``
     - ``llr_fifo`` whose publication is stopped by the hold flags but not
       by the synchronized core reset.
     - 2 errors on seed 1, ``corrupt word 32207 taken at the reset edge``,
       exit 1. Seed 2 passes.
   * - ``fifo-reset``
     - ``llr_fifo`` whose read side does not stop on ``write_ack``.
     - 3, 6 and 7 errors on seeds 2 to 4, each a word taken twice (``word
       603 after 603``), exit 1.
   * - ``reset-x``
     - The test enable of channel 1's sample gate tied high.
     - ``sample paths 0 and 380``, ``RESET X FAIL channel 1 sample path
       clock runs after reset``, exit 1.
   * - ``reset-x``
     - ``ddc_rx`` that stops the epoch whenever ``ENABLE`` is 0, whether or
       not one is open, in both channels.
     - ``sample paths 100 and 100``, ``RESET X FAIL channel 0 sample path
       clock runs after the disable``, exit 1. The gate is shut after
       reset, so the idle stretch passes.
   * - ``reset-x``
     - The datapath clock enable of the unit held high.
     - ``datapath 380``, ``RESET X FAIL unit datapath clock runs after
       reset``, exit 1.
   * - ``reset-x``
     - A source list naming a file that does not exist.
     - Icarus stops in the preprocessor, exit 1.
   * - ``floorplan-figures``
     - ``3_place.odb``, which has no clock tree, and an area report that does
       not exist.
     - ``no clock tree built`` for both clocks, and ``no utilization line``,
       exit 1.
   * - ``floorplan-figures``
     - The own tree of run cts_05 with the extraction of run route_07, whose
       nets the new tree does not have.
     - ``FAIL parasitics 2533 of 2782 clock tree drivers without extracted
       wire``, exit 1.
   * - ``floorplan-figures``
     - A SPEF that does not exist.
     - ``FAIL parasitics cannot read ...``, exit 1.
