============================================
Run place_06: Setup Margin for the Tree
============================================

1 Run
=====

``make ci`` ran from an empty build folder on the same RTL as place_05 (commit
2d792cc), with the two changes that place_05 decided: ``repair_timing
-setup_margin 0.3`` and ``repair_design -slew_margin 10 -cap_margin 10``. It
took 10 min 53 s on 8 threads of a shared machine, as follows.

.. list-table:: Time by step
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Synthesis
     - 2 min 16 s
   * - Floorplan and spare coverage
     - 1 min 3 s
   * - Placement, both repairs and reports
     - 4 min 32 s
   * - Floorplan and scan targets, spare coverage, constraints of both modes
     - 1 min 53 s
   * - Early sign-off
     - 1 min 9 s

2 Figures
=========

The figures below are at the slow corner with placement parasitics and ideal
clocks, against place_05.

.. list-table:: place_05 and place_06
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_05
     - place_06
   * - Setup WNS before setup repair
     - −4.39 ns
     - −3.25 ns
   * - Setup WNS / TNS
     - +0.045 ns / 0
     - +0.289 ns / 0
   * - Hold WNS (not repaired)
     - −0.611 ns
     - −0.679 ns
   * - Slew violations
     - 9
     - 1 (``A_REN`` of bank 0, channel 1, 0.61 ns against 0.60 ns)
   * - Instances
     - 63,368
     - 63,476
   * - Standard-cell area
     - 1.056 mm²
     - 1.058 mm²
   * - Utilisation
     - 52.8%
     - 52.8%

The worst setup path is still the ACS loop, ``u_acs.g_state[15].k5_q`` to
``u_fb.metric[122]``, now with the margin. Next come the flow-only reset bounds
to the spare flops (+0.29 ns, section 4 of place_03). The hold misses are the
SRAM data-input holds. The read buses and the tie groups are as in place_05.

3 Checks
========

The flow's checks passed, and the early sign-off failed in the same four
``sdc`` items as in place_05, with ``lock``, ``constrained`` and
``exceptions`` passed.
