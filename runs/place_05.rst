=========================================
Run place_05: First Complete CI Flow
=========================================

1 Run
=====

``make ci`` ran from an empty build folder on the RTL of 2d792cc: synthesis,
floorplan, placement with both repairs, the flow's own checks and the early
sign-off. Synthesis gave
108,830 cells, or 52,368 without the buffers that ABC inserts (815,300 µm²),
and the outline came to 3,791.5 × 960.1 µm. Setup repair had a cap of 1,500
iterations and no margin.

The run took 12 min 54 s on 8 threads of a shared machine. That includes one
extra synthesis, because an RTL file changed while placement ran and the
checks, which depend on the placed database, brought synthesis up to date; its
netlist was unchanged, so floorplan and placement were kept.

2 Figures
=========

The figures below are at the slow corner with placement parasitics and ideal
clocks.

.. list-table:: Figures of place_05
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS / TNS before setup repair
     - −4.39 ns / −491 ns, 771 endpoints
   * - Setup WNS / TNS
     - +0.045 ns / 0
   * - Hold WNS (not repaired)
     - −0.611 ns, SRAM ``A_DIN`` hold
   * - Slew violations
     - 9, SRAM ``A_DIN`` and ``A_REN`` pins, at most 0.03 ns over 0.6 ns
   * - Instances
     - 63,368
   * - Standard-cell area
     - 1.056 mm²
   * - Utilisation (cells and macros over the core)
     - 52.8%
   * - Ties
     - 1,292 high on 8,005 loads, 187 low on 1,414 loads, 662 in spares

The worst setup path is the ACS loop, ``u_acs.g_state[15].k5_q`` to
``u_fb.metric[127]``: 2.1 ns in a chain of five ``buf_1`` on the index
select, then 22 levels of add and compare-select. The hold misses are the SRAM
data-input holds that the early SRAM clock of the clock tree is planned to
meet.

The read buses measured as follows. The ``max um`` column is the longest
distance from a register to a register of the previous stage that reaches it,
and ``mean um`` its mean over the stage's registers.

::

    channel  stage     flops     max um    mean um   slack ns
    0        1            64       1124        632      1.475
    0        2            63        841        124      5.740
    0        3            63       1917        506      5.139
    0        4            62       1768        815      2.602
    1        1            64       1391        873      1.316
    1        2            55        314         29      6.061
    1        3            48        548         52      5.931
    1        4            47       2017        613      2.602

The placer does not share the bus length out between the stages: stage 3 of
channel 0 and stage 4 of both channels span up to 2 mm, against the planned
1 mm a stage, though every stage meets setup by 1.3 ns or more.

3 Checks
========

Every check of the flow passed on this database: the floorplan and scan
targets, spare coverage, and the constraints of both modes. The early sign-off
failed in its ``sdc`` group only:

.. list-table:: Early sign-off items that failed
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Ports and reason
   * - ``input_delay/func``
     - ``scan_in[7:0]``: no ``[[timing.port]]`` gives input_ns (SDC [0, 1] ns)
   * - ``output_delay/func``
     - ``scan_out[7:0]``: no ``[[timing.port]]`` gives output_ns (SDC [0, 1] ns)
   * - ``input_delay/shift``
     - ``ddc*`` (48 ports, SDC [0, 2.9] ns), ``llr_ready`` ([0, 4] ns),
       ``scan_in[7:0]`` ([0, 5] ns): no entry for the shift mode
   * - ``output_delay/shift``
     - ``llr_*`` (16 ports, SDC [0, 3.6] ns), ``scan_out[7:0]`` ([0, 5] ns):
       no entry for the shift mode

The ``lock``, ``constrained`` (19 items, both modes) and ``exceptions`` groups
passed.

Each of the flow's checks was seen to fail once on a broken copy in the build
folder, as listed below.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 34 36 30

   * - Broken input
     - Check
     - Result
   * - This database with the north metric SRAM moved 0.001 µm east
     - ``check_targets.tcl``: macro legal
     - FAIL, off the grid
   * - This database with bank 1 of channel 0 moved 150 µm north
     - ``check_targets.tcl``: macro overlap, placement, keep-outs, pin edge
       rows
     - FAIL, overlap with bank 0, DPL-0033, 1,244 cells in keep-outs
   * - This database with one cell's VSS pin disconnected
     - ``check_targets.tcl``: supplies
     - FAIL, 1 supply pin unconnected
   * - This database with the Metal5 VDD straps over the SRAMs removed
     - ``check_targets.tcl``: grid VDD (``check_power_grid``)
     - FAIL, PSM-0069 with unconnected Metal4 shapes
   * - The database of place_01 (core on the die edge)
     - ``check_targets.tcl``: supply wires
     - FAIL, 395 supply shapes beyond the die
   * - ``func.sdc`` with ``u_fifo.memory*`` misspelt
     - ``check_constraints.tcl``: sdc read
     - FAIL, STA-0349 and STA-0471
   * - ``func.sdc`` without the clk_dec output delays
     - ``check_constraints.tcl``: check_setup
     - FAIL, 17 unconstrained endpoints
   * - ``func.sdc`` without the reset bound
     - ``check_constraints.tcl``: check_setup
     - FAIL, ``rst_core_n`` and ``rst_dec_n`` without delay or bound

4 Changes that followed
=======================

On this run's checkpoint, ``repair_timing`` with a setup margin of 0.3 ns
reached +0.27 ns on the ACS loop in 16 s, so the flow now keeps that margin
for the clock tree. ``repair_design`` takes slew and capacitance margins of
10% to clear the SRAM pin slews. Both are in place_06.
