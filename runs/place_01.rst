=============================================
Run place_01: First Placement, FB_UNITS = 1
=============================================

1 Run
=====

The first run took the RTL through synthesis, floorplan, spare clusters, scan
replacement, global placement, scan stitching, ``repair_design`` and
legalisation, without timing repair. The die was 3,907.2 × 979.0 µm with the
core on the die edge, and every constant load had a tie cell of its own. The
figures below are from the slow corner with placement parasitics.

.. list-table:: Figures of place_01
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS / TNS
     - −5.80 ns / −2,247 ns
   * - Hold WNS
     - −0.64 ns
   * - Instances
     - 80,980, of which 14,613 tie cells
   * - Standard-cell area
     - 1.170 mm²

2 Findings
==========

The flow read the functional constraints, whose case analysis holds
``scan_en`` and ``test_mode`` at 0. ``repair_design`` then skipped both nets as
constants, and the enable of 8,080 scan flops and clock gates stayed one
unbuffered net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8080 terminals.
    g_channel[1].u_buffer.bank_capture[2][63]$_DFF_P_/SCE    2.51   98.86  -96.35 (VIOLATED)

The electrical report listed 8,107 violations, almost all on that net. Its
98 ns slew also reached every scan flop's timing arcs, so the setup figures
above overstate the logic paths.

``repair_tie_fanout`` gave every constant load its own tie: 7,363 ties high on
the reset pins of the data flops, and 7,250 ties low, of which about 5,800
split the inputs of the spare clusters from their one shared tie each. The
spare ties are rewired in the respin and must stay as the floorplan built
them.

The Metal1 followpins of the first and last rows straddle the row edges, and
with the core on the die edge they stood 0.22 µm outside the die. The
placement check of the flow (section 3 of place_05) reads 395 supply shapes
beyond the die on this database.

3 Changes that followed
=======================

The following changes were made for the next run.

.. list-table:: Changes after place_01
   :header-rows: 1
   :widths: 35 65

   * - Finding
     - Change
   * - ``scan_en`` and ``test_mode`` held constant during repair
     - The functional SDC skips its case analysis when the flow sets
       ``test_pins_free``, so that the flow buffers both nets and times the
       shift paths on the functional clocks. Sign-off reads the file without
       the variable.
   * - One tie per load, spare ties split
     - Ties are grouped by location after global placement, at most eight
       loads on one tie, and the spare clusters' ties are left alone.
   * - No timing repair
     - ``repair_timing -setup`` after ``repair_design`` and legalisation.
   * - Followpins outside the die
     - A margin of one row (3.78 µm) and eight sites (3.84 µm) between core
       and die.
