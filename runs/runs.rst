=====================================
Claystone-DMD Demodulator: Flow Runs
=====================================

1 Runs
======

Each row below is one run of the rev A0 flow with FB_UNITS = 1. Setup timing
is at the slow corner (1.08 V, 125 °C). Up to place_06 it uses placement
parasitics and ideal clocks, with hold before any hold repair. From cts_01 on
the clocks are propagated, the parasitics are those of the stage reached, and
hold is the worse of the slow and fast (1.32 V, −40 °C) corners. Overflow and
DRC count wait for global and detailed routing. From post_01 on, extracted
figures use 1.12 times the nominal capacitance at the slow corner and 0.88
times at the fast corner. Cell area is the standard-cell area, and
instances count every cell and macro. A run that decided something has its
own record, named after the run.

.. list-table:: Flow runs
   :header-rows: 1
   :widths: 10 14 16 8 9 8 8 7 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (mm²)
     - Instances
   * - place_01
     - babe0ff, RTL in work
     - Placement, no setup repair
     - −5.80
     - −2,247
     - −0.64
     - not routed
     - not routed
     - 1.170
     - 80,980
   * - place_02
     - babe0ff, RTL in work
     - Setup repair, stopped
     - −3.93 at the checkpoint
     - −2,160 at the checkpoint
     - not read
     - not routed
     - not routed
     - 1.093
     - 70,294
   * - place_03
     - as place_02
     - Setup repair on the place_02 checkpoint
     - −0.31
     - −3.4
     - not read
     - not routed
     - not routed
     - 1.097
     - 70,549
   * - place_04
     - c45aae1, RTL in work
     - Placement, failed in the report
     - −0.397
     - −1.911
     - −0.613
     - not routed
     - not routed
     - 1.159 before setup repair
     - 72,679
   * - place_05
     - 2d792cc
     - Placement and checks; early sign-off fails in ``sdc``
     - +0.045
     - 0
     - −0.611
     - not routed
     - not routed
     - 1.056
     - 63,368
   * - place_06
     - 2d792cc
     - Placement and checks; early sign-off fails in ``sdc``
     - +0.289
     - 0
     - −0.679
     - not routed
     - not routed
     - 1.058
     - 63,476
   * - cts_01
     - c0d628d, flow in work
     - Clock trees, SRAM clock taps, setup and hold repair
     - +0.151
     - 0
     - +0.037 (fast)
     - not routed
     - not routed
     - 1.175
     - 66,864
   * - route_01
     - c0d628d, flow in work
     - Global route, stopped with overflow; then converged with the memories typed as core cells
     - −1.641 at global route
     - −54.1 at global route
     - −0.280 (fast)
     - 2,589 after 20 iterations; 0 with the fix
     - not routed
     - 1.175
     - 66,864
   * - route_02
     - c0d628d, flow in work
     - Repair at global route, antennas, fill; detailed route stalled, left in its fourth pass
     - −0.677 at global route
     - −1.67 at global route
     - −0.077 (fast)
     - 0
     - 13,213 router markers after three passes
     - 1.180
     - 67,232
   * - place_07
     - 24ace0f
     - Placement and checks, read bus split by bank pair, bank lanes
     - +0.294
     - 0
     - −0.678
     - not routed
     - not routed
     - 1.069
     - 63,619
   * - cts_02
     - 24ace0f
     - Clock trees, SRAM clock taps, setup and hold repair
     - +0.187
     - 0
     - +0.035 (fast)
     - not routed
     - not routed
     - 1.192
     - 67,272
   * - route_03
     - 24ace0f
     - Repair at global route, antennas, fill; detailed route stopped in its ninth pass
     - −0.035 at global route
     - −0.035 at global route
     - +0.040 (fast)
     - 0
     - 422 router markers after eight passes
     - not read
     - not read
   * - route_04
     - b7e7725
     - Global route with Metal4 closed over the memories, repair, antennas, fill, detailed route capped at eight passes, antenna round, finish and GDS
     - +0.043 at global route
     - 0 at global route
     - +0.040 (fast) at global route
     - 0
     - 382 router markers
     - 1.196
     - 67,493
   * - signoff_01
     - b7e7725, RTL 24ace0f
     - Whole sign-off run on the route_04 database, both modes, extracted parasitics
     - −3.668
     - −718.6
     - met
     - 0
     - 183 rule violations and 80 shorts (routing check)
     - 1.196
     - 67,493
   * - rtl_01
     - 91993af, RTL 24ace0f, arrays read as vectors
     - Synthesis and floorplan, ``rtl``, ``equiv`` and ``crossings`` checks
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 0.817
     - 66,449
   * - route_05
     - 91993af, flow in work (per-layer parasitics)
     - Placement (a run then called place_08, not recorded, not the later run place_08), tree (cts_03); global route stopped with overflow, Metal4 closed over the whole memory
     - −0.057 after the tree
     - −0.107 after the tree
     - −0.012 (fast) after the tree
     - 5 on Metal4 after 100 iterations
     - not routed
     - 1.074 after placement
     - 63,844 after placement
   * - route_06
     - 9ffbbb8, flow in work (spares released)
     - Placement (a run then called place_09, not recorded), tree (cts_04); global route stopped with overflow, 88 µm lanes
     - −0.645 after the tree
     - −8.885 after the tree
     - −0.302 (fast) after the tree
     - 17 on Metal4, 1 on Metal3, 1 on Metal5 after 100 iterations
     - not routed
     - 1.071 after placement
     - 63,607 after placement
   * - route_07
     - 4874ee8
     - Synthesis to GDS with 132 µm pin channels; post-route repair stage stopped (DRT-1010), GDS from the detailed route
     - −0.830 at global route; −2.267 extracted (nominal)
     - −12.27 at global route
     - +0.005 (fast) at global route
     - 0
     - 63 router markers
     - 1.209
     - 68,299
   * - signoff_02
     - 4874ee8, RTL 24ace0f
     - Whole sign-off run on the route_07 database, both modes, extracted parasitics
     - −2.838
     - −145.3
     - −0.027 (fast)
     - 0
     - 62 rule violations and 23 shorts (routing), 10 DRC violations
     - 1.209
     - 68,299
   * - corr_01
     - 6959e4c, on the databases of route_07
     - Global-route estimates against the extraction, per net on the 20 worst paths; per-layer fit
     - −2.267 extracted; −0.639 estimated before the fit, −1.894 after
     - not read
     - not read
     - as route_07
     - as route_07
     - 1.209
     - 68,299
   * - route_08
     - 3870f42
     - Fixed outline, 1.5 ns slew and 600 µm wire limits, timing-driven placement; stopped in global route (14 Metal4 overflows over the banks)
     - 0.000 at placement; +0.039 after the tree
     - 0.000 at placement; 0.000 after the tree
     - −0.278 (fast) after the tree
     - 14
     - not routed
     - 1.136 after placement
     - 68,021 after placement
   * - place_07
     - 3870f42 with channel regions, not kept
     - Inclusive region per channel; stopped in legalisation (DPL-0017), dropped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - route_09
     - d32d2ad
     - Fitted estimates, 1.0 ns slew and 1,500 µm wire limits, 120 µm lanes; stopped in global route (20 overflows over the banks)
     - −0.058 after the tree
     - −0.261 after the tree
     - −0.121 (fast) after the tree
     - 20
     - not routed
     - not read
     - not read
   * - route_10
     - 4fb3c8b (route_09 without timing weights)
     - As route_09 without timing-driven placement; stopped in global route
     - −0.689 at placement; −0.949 after the tree
     - −138.9 after the tree
     - −0.084 (fast) after the tree
     - 41
     - not routed
     - not read
     - 68,268 after placement
   * - post_01
     - f999884 (attempt 2), a097e19 (attempt 1)
     - Repair round on the route_07 detailed route: extraction by corner, repair, reroute, one antenna round, fill, finish and GDS
     - −1.359 extracted (−2.960 before)
     - −26.35 extracted (−204.5 before)
     - +0.039 (fast), extracted
     - not reported (incremental)
     - 41 router markers (attempt 1: 58)
     - 1.221
     - 69,191
   * - cts_05
     - d8f5cdd, RTL 24ace0f
     - Tree stage on the route_07 placement: stock tree, then the trunk and H-tree from the west pin, each with SRAM taps, setup and hold repair
     - −0.273 stock; −0.263 own
     - −1.854 stock; −1.211 own
     - −0.332 (fast) stock; +0.029 (fast) own
     - not routed
     - not routed
     - 1.194 stock; 1.192 own
     - 67,374 stock; 67,037 own
   * - route_11
     - 6dbc81e (GDS written with 1d8086c)
     - Outer lanes beside the bank stacks; synthesis to GDS, global route without overflow, detailed route to zero markers in six passes
     - −0.369 at global route after repair
     - −2.92 at global route
     - −0.061 (fast) at global route
     - 0
     - 0 router markers
     - 1.138 after placement
     - 68,566 after placement
   * - route_12
     - a29f054 (own tree on route_11's placement, not on main)
     - Own clk_core tree, tree and global route; stopped before detailed routing
     - −0.626 at global route after repair
     - −6.50 at global route
     - +0.076 (fast) at global route
     - 0
     - not routed
     - not read
     - not read
   * - post_02
     - 6ba7b86, on route_11
     - Repair round after detailed routing: extraction, repair, reroute, one antenna round, fill
     - −0.217 (flow's extraction; −0.412 before)
     - −1.61 (−7.58 before)
     - −0.007 (fast)
     - not reported (incremental)
     - 0 router markers, 0 antenna nets
     - not read
     - not read
   * - eco_02
     - 1d8086c, on route_11
     - Rev A1 ECO on the final database of route_11; stopped three times in pin access (DRT-1231)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - signoff_03
     - 1d8086c
     - Whole sign-off of route_11 (no repair round), both modes, extracted parasitics
     - −0.242
     - −1.71
     - +0.066
     - 0
     - routing, DRC and LVS clean
     - 1.288
     - 73,548
   * - signoff_04
     - 83ecb50 (release flow)
     - Whole sign-off of route_11 after the repair round of post_02, both modes, extracted parasitics
     - −0.057
     - −0.096
     - +0.069
     - 0
     - routing, DRC, LVS and antennas clean
     - 1.290
     - 73,655
   * - eco_03
     - 1d23538, on post_02
     - Rev A1 ECO on the final database of post_02; the antenna repair's global-route wires destroyed ahead of the detailed route
     - not read
     - not read
     - not read
     - not reported (incremental)
     - 0 router markers, 2 touched nets over the antenna ratio
     - not read
     - 190,898 with fill, as in the base
   * - post_03
     - 2a7788f, on post_02
     - Second repair round: clock sinks moved, repair on the first round's extraction, reroute, one antenna round, fill
     - −0.139 (flow's extraction); +0.019 at sign-off (timing only)
     - −0.47 (flow's extraction)
     - +0.066 at sign-off
     - not reported (incremental)
     - 0 router markers, 0 antenna nets
     - not read
     - not read
   * - eco_04
     - 9b5f6c0, on post_03
     - Rev A1 ECO, clip correction on the FIFO write register's D pins
     - −6.454 at sign-off (timing only)
     - not read
     - not read
     - not reported (incremental)
     - 0 router markers, 1 touched net over the antenna ratio
     - not read
     - 190,888 with fill, as in the base
   * - eco_05
     - 45c7609, on post_03
     - Rev A1 ECO, correction behind the write register with ten limit flops
     - −2.859 at sign-off (timing only)
     - not read
     - not read
     - not reported (incremental)
     - 0 router markers, 7 antenna nets, 44 slew pins
     - not read
     - as in the base
   * - eco_06
     - 45c7609 with uncommitted mapping changes, on post_03
     - Rev A1 ECO, read-back anchored at the response register
     - −0.086 at sign-off (timing only)
     - not read
     - not read
     - not reported (incremental)
     - 0 router markers, 7 antenna nets, 51 slew pins
     - not read
     - as in the base
   * - eco_07
     - close to 8bff5b2, on post_03
     - Rev A1 ECO, correction by the merge's limit register, inverter chains
     - met at sign-off (timing only)
     - 0
     - met
     - not reported (incremental)
     - 0 router markers, 3 antenna nets, 22 slew pins (15 of the base's SRAM inputs)
     - not read
     - 190,888 with fill, as in the base
   * - post_04
     - a6e3c6e, on post_02
     - Second repair round with clock sinks and SRAM inputs buffered; release
     - −0.138 (flow's extraction); +0.019 at sign-off
     - −0.47 (flow's extraction)
     - +0.069 at sign-off
     - not reported (incremental)
     - 0 router markers, 0 antenna nets
     - 1.291
     - 73,916 (sign-off's count)
   * - signoff_05
     - a6e3c6e
     - Whole sign-off of post_04, both modes; fails only on three pending rows with nothing left to cover
     - +0.019
     - 0
     - +0.069
     - 0
     - routing, DRC, LVS and antennas clean
     - 1.291
     - 73,916
   * - signoff_06
     - ac833fd (release flow)
     - Whole sign-off of post_04, both modes: SIGNOFF PASS
     - +0.019
     - 0
     - +0.069
     - 0
     - routing, DRC, LVS and antennas clean
     - 1.291
     - 73,916
   * - eco_08
     - 8bff5b2, on post_04
     - Rev A1 ECO on the signed-off rev A0 database: 135 spares, GDS XOR clean
     - −0.256 at sign-off
     - −4.26
     - +0.069
     - not reported (incremental)
     - 0 router markers; 3 antenna nets and 3 slew pins at sign-off
     - 1.291
     - 190,918 with fill, as in the base
   * - signoff_07
     - 8bff5b2
     - Whole sign-off of rev A1 (eco_08): 27 passed, antenna, slack and electrical failed
     - −0.256
     - −4.26
     - +0.069
     - 0
     - routing, DRC and LVS clean; 3 antenna nets
     - 1.291
     - 73,916 placed in the base
   * - eco_09
     - next commit after 8bff5b2, on post_04
     - Rev A1 ECO trial, -L from the word's own bits; equivalence, antenna and timing only
     - +0.019 at sign-off
     - 0
     - +0.069
     - not reported (incremental)
     - 0 router markers; 2 antenna nets and 3 slew pins
     - not read
     - 190,918 with fill, as in the base
   * - eco_10
     - 8358d1e with the ECO script in work, on post_04
     - Rev A1 ECO trial, a hit gate for each mux, chain links spaced from their source; equivalence, antenna and timing only
     - +0.019 at sign-off
     - 0
     - +0.069
     - not reported (incremental)
     - 0 router markers; 14 slew pins
     - not read
     - 190,918 with fill, as in the base
   * - eco_11
     - d51cd4c with the ECO script in work, on post_04
     - Rev A1 ECO trial with the R13 patch; equivalence, antenna and timing only
     - +0.019 at sign-off
     - 0
     - +0.039
     - not reported (incremental)
     - 0 router markers; 7 slew pins, 1 fanout pin
     - not read
     - 190,918 with fill, as in the base
   * - eco_12
     - b3ed8ee, on post_04
     - Rev A1 ECO trial, match and tail carried to the hits through inverter chains; equivalence, antenna and timing only
     - +0.019 at sign-off
     - 0
     - +0.069
     - not reported (incremental)
     - 0 router markers; none over a limit
     - not read
     - 190,918 with fill, as in the base
   * - eco_13
     - a3fd4b1, on post_04
     - Rev A1 ECO with the R13 patch and grouped filter XORs; trial of equivalence, antenna and timing
     - +0.019 at sign-off
     - 0
     - +0.041
     - not reported (incremental)
     - 0 router markers; none over a limit
     - not read
     - 190,918 with fill, as in the base
   * - signoff_08
     - a3fd4b1
     - Whole sign-off of rev A1 (eco_13): SIGNOFF PASS, 30 passed
     - +0.019
     - 0
     - +0.041
     - 0
     - routing, DRC, LVS and antennas clean
     - 1.291
     - 73,916 placed in the base
   * - route_13
     - b3857ed (own tree on the release placement)
     - Own clk_core tree kept out of the ACS fence, tree and global route
     - −0.131 after the tree; −0.527 at global route after repair
     - −0.454 after the tree; −4.09 at global route
     - +0.033 (fast) after the tree; +0.071 (fast) at global route
     - 0
     - not routed
     - 1.272 after the tree
     - 72,759 after the tree
   * - post_05
     - b3857ed, on route_13
     - Detailed route of the own tree, extraction and the first repair round; second round stopped in its reroute, finish and sign-off not run
     - −0.610 extracted after the detailed route; −0.514 after the round
     - −9.56; −4.47 after the round
     - −0.087 (fast) after the round
     - 0 at global route
     - 5 router markers after the detailed route, 24 after the round; 0 antenna nets
     - not read
     - not read
   * - route_14
     - 55d35f4 (not on main), on route_13's tree
     - Own clk_core tree, global route with repair buffers joined to the ACS fence
     - +0.028 at global route after repair
     - 0 at global route
     - +0.071 (fast) at global route
     - 0
     - not routed
     - not read
     - not read
   * - a1_bench_03
     - 3d14fc0
     - Function checks of rev A0 and rev A1 (bench, coverage, mutants) with back-to-back resets and framing faults under ``INVERT``: all pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route_15
     - 21a69de (not on main), on route_14 and on post_04's tree
     - Fence-joining route script through the detailed route and both repair rounds, own and stock tree side by side; stock tree finished, sign-off timing checks only
     - stock: −0.000 after the second round, +0.083 at sign-off; own: −0.064 after the first round, second round stopped (DRT-0206)
     - not read (own tree: hold TNS −2.14 at fast after the first round)
     - stock: +0.041 (fast), +0.085 at sign-off; own: −0.069 (fast)
     - 0 at global route
     - 0 router markers; stock: slew 17 pins and port skew 0.553 ns fail at sign-off
     - not read
     - not read
   * - release_01
     - 814c409, clean checkout
     - Whole flow and rev A0 sign-off from an empty build (stopped in DRC); six trials of the closing round on its second round
     - −0.184 after the second round; −0.0129 at sign-off; closing trial 5: −0.048 extracted
     - −0.044 at sign-off; trial 5: −0.129
     - trial 5: +0.007 (fast)
     - 0 at global route
     - 0 router markers; slew 20 pins, setup and port skew 0.557 ns fail at sign-off
     - not read
     - not read
   * - release_02
     - 6974965, clean checkout; closing round and sign-off at 559d1e0
     - Whole flow, both sign-offs, views and own checks from an empty build: SIGNOFF PASS for rev A0 and rev A1 (figures recorded)
     - −0.423 after the second round; −0.038 after the closing round; +0.120 at sign-off
     - −0.071 after the closing round; 0 at sign-off
     - +0.077 at sign-off (fast)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.292
     - 73,949 placed (fill left out)
   * - route_16
     - 5af01d0 (not on main), and the merge of 559d1e0
     - Fence-joining route script in the whole flow from an empty build, stock tree, through the closing round; own tree through the first round
     - −0.009 after the first round; −0.417 after the second; −0.003 after the closing round
     - −0.003 after the closing round
     - +0.024 (fast) after the closing round
     - 0 at global route
     - 8 router markers (a clock net shorted to VSS at channel 0 bank 0's pin edge); not finished
     - not read
     - not read
   * - bench_03
     - 220f0ec
     - Function checks of rev A0 and rev A1 (bench, coverage, mutants) with the gated-clock bench: all pass, mutants 10, 90 and 93 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_03
     - 7e72548, two clean checkouts side by side (builds A and B)
     - Whole flow from empty builds; every stage digest equal in A and B; closing round left 12 Metal4 shorts with VDD at channel 0 bank 0's pin edge, so both rev A0 sign-offs fail LVS and routing (B) or were stopped (A, out of memory)
     - −0.508 extracted after detailed route; −0.108 after the second round; −0.067 after the closing round
     - −0.067 after the closing round
     - +0.003 (fast) after the closing round
     - 0 at global route
     - 12 router markers after the closing round
     - 1.285
     - 73,253 placed (fill left out)
   * - release_04
     - 1071e9a, builds A and B of release_03 moved on after the second round
     - Closing round, finish, both sign-offs (build A), views and own checks: SIGNOFF PASS for rev A0 and rev A1 (figures recorded); closing round and final database equal in both builds
     - −0.065 after the closing round; +0.138 at sign-off
     - −0.065 after the closing round; 0 at sign-off
     - +0.070 at sign-off (fast)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.285
     - 73,402 placed (fill left out)
   * - setup_eco_01
     - e7b1907, from build A of release_04
     - Closing round again, setup ECO and rev A1 ECO; sign-off's timing group only: rev A0 PASS on the kit's views (was FAIL, −0.065)
     - −0.065 after the closing round; +0.055 after the ECO and at sign-off
     - 0 at sign-off
     - +0.026 at sign-off (fast)
     - 0 at global route
     - 0 router markers after the ECO
     - not read
     - not read
   * - release_05
     - 0fbb007, two clean checkouts side by side
     - Whole flow from empty builds; every stage digest equal in both; clock tree stage differs from release_03 in one flop; the sign-offs were cut off when the build folders were lost
     - +0.046 after the closing round
     - not read
     - −0.011 (fast) after the closing round
     - 0 at global route
     - 0 router markers after the closing round
     - not read
     - not read
   * - release_06
     - e7b1907, two clean checkouts side by side
     - Whole flow, both sign-offs (build A), views and own checks: SIGNOFF PASS for rev A0 and rev A1 (figures recorded); stage digests differ from the clock tree stage on (one flop mirrored)
     - A: −0.065 after the closing round, +0.055 at sign-off; B: +0.046 and +0.076
     - 0 at sign-off
     - A: +0.026 at sign-off (fast); B: +0.011
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.285
     - 73,402 placed (fill left out)
   * - release_07
     - dad590a, two clean checkouts side by side (release 1.0.1)
     - Whole flow, both sign-offs (build A), views and own checks: SIGNOFF PASS for rev A0 and rev A1 with the record check passing; every stage digest equal in both builds
     - +0.076 at sign-off
     - 0 at sign-off
     - +0.011 at sign-off (fast)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.286
     - 73,433 placed (fill left out)
   * - place_08
     - d775281 (stage inputs of dad590a), two checkouts at paths of different lengths
     - Placement with a DEF digest after each step: every step equal up to the tool's optimize_mirroring, which differs (30,152 and 30,154 cells mirrored); the own mirroring by name costs 0.013 ns of setup and 0.03% of wire length against it, none 0.086 ns and 1.9%
     - +0.004 (tool's mirroring), −0.009 (by name), −0.082 (none), placement parasitics
     - not read
     - −0.436
     - not routed
     - not routed
     - 1.135
     - 68,242
   * - hold_01
     - 378dad8, first repair round of the long-path build of paths_01
     - Hold repair again with the resizer's debug output, nothing written: its one hold cell (dlygate4sd3_1, about 0.6 ns at slow) does not fit the 0.54 to 0.70 ns of setup slack of the chains' first scan inputs, which stay under the margin
     - +0.080
     - 0
     - −0.061 before, −0.027 after (the trial)
     - 0 at global route
     - not read
     - not read
     - not read
   * - paths_01
     - 378dad8 to 092d075, clean checkouts at paths of 28, 30, 31 and 59 characters
     - Through the setup ECO (long build), through the closing round (rec2); every stage digest equal between builds of the same stage inputs, through the closing round
     - −0.238 after the closing round, −0.242 after the setup ECO
     - −1.721 after the closing round
     - +0.073 (fast) after the closing round
     - 0 at global route
     - 8 router markers after the first round, 4 after the closing round (run route_17)
     - not read
     - not read
   * - route_17
     - 092d075, closing round's database of build rec of paths_01
     - One net's shorts at bank 0's bottom edge rerouted alone, four ways: 4 markers left each time
     - not read
     - not read
     - not read
     - not read
     - 4 router markers
     - not read
     - not read
   * - eco_14
     - 092d075, rev A1 ECO on a test base (rec build of paths_01, closing round)
     - The ECO times its own paths at three corners in two modes on an extracted copy; one hold miss (+0.0254 ns, sample_valid to spare_526) fixed with a spare mux2, then +0.1248 ns
     - +1.080 on the ECO's paths, +0.350 on tapped nets
     - not read
     - +0.0509 on the ECO's paths after the fix
     - not read
     - not read
     - not read
     - not read
   * - fence_01
     - 092d075 and 9be7b27, clock tree stage on the placement of paths_01
     - Clock tree stage with the slack after each step: legalisation pushed four setup repair buffers out of the ACS region (−0.298 ns); with new data cells joining the region's group, +0.049 ns at the stage's end; the same join in placement or after the global-route stage's hold repair displaced the region's cells
     - −0.233 before, +0.049 after (clock tree stage)
     - −3.251 before, 0 after
     - −0.066 (fast), both
     - not routed
     - not routed
     - not read
     - not read
   * - route_18
     - 9be7b27 with the round procedure's retry, first and closing rounds of the long build of paths_01
     - Each round again with nets left with markers routed again by a full global route: the stuck net had kept its first guides in every round, since an incremental global route reroutes only nets whose pins moved
     - −0.384 (first round), −0.238 (closing round), both unchanged
     - −4.916, −1.721, both unchanged
     - −0.029 and +0.073 (fast), unchanged
     - not read
     - 4 markers found in each database before (8 reported), 0 after
     - not read
     - not read
   * - eco_15
     - 9be7b27, rev A1 ECO on the long build of paths_01 (final database)
     - Three trials: a truncated timing result and a 5 ns setup margin on the ECO's paths each stop the ECO (exit 1); a 0.32 ns tap margin makes it move the tapped net's ECO load behind a spare mux2 (+0.3132 to +0.3464 ns) and finish
     - +0.9791 on the ECO's paths, +0.3132 on tapped nets (round 0)
     - not read
     - +0.0218 (fast) on the ECO's paths before its hold fix
     - not read
     - not read
     - not read
     - not read
   * - power_01
     - 092d075, rev A0 final database of the long build of paths_01
     - Sign-off's power check alone, and the clock network split by part and level from its power per instance: 60.15 of 151.22 mW, of which 55.24 mW in the 2,125 cells at and above the leaves, all but one ``buf_16``
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - cts_06
     - 9be7b27, stock tree (flow/cts.tcl) on the placement of paths_01
     - Clock tree stage, reference for the own tree: clk_core insertion 3.754 ns, skew 0.641 ns (floorplan figures); clock power estimate 70.6 mW (typical, placement parasitics)
     - +0.049
     - not read
     - −0.066 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - cts_07
     - 9be7b27 with the own tree's local trees on buf_8, same placement
     - Own tree: insertion 2.351 ns, skew 0.255 ns, 51.5 mW; the last legalisation placed the ACS region again after 11 cells joined it
     - −7.852
     - not read
     - +0.026 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - cts_08
     - as cts_07, memory taps on buf_16, five padding rounds
     - Own tree: insertion 2.413 ns, skew 0.201 ns (0.137 ns fast), slew 0.153 ns, SRAM lead 0.673 to 0.744 ns, 45.4 mW; the tool still gave buf_8 to 829 of 1,048 cluster drivers
     - +0.114
     - not read
     - +0.036 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - cts_09
     - as cts_08 with a derated maximum capacitance
     - Stopped: the derate did not change the tool's buffer choice
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - cts_10
     - as cts_08, local tree buffers set back to buf_4, region guard
     - Own tree: 2,164 buf_4 in the local trees, insertion 2.418 ns, skew 0.226 ns (0.168 ns fast), slew 0.233 ns at a memory tap, SRAM lead 0.571 to 0.755 ns, 37.9 mW; the region guard undid the joins
     - −0.231
     - not read
     - +0.017 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - cts_11
     - as cts_10, last legalisation limited to the repair's cells
     - Stopped at DPL-0017 on an upsized ACS register; 4_1_tree.odb byte-identical to cts_10's
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - route_19
     - 9be7b27, global-route stage after cts_06
     - Stock tree at global route
     - −0.040
     - −0.196
     - −0.041 (fast)
     - 0
     - not routed
     - not read
     - not read
   * - route_20
     - global-route stage after cts_08
     - Own tree (buf_8 local trees) at global route
     - −0.329
     - −2.068
     - +0.077 (fast)
     - 0
     - not routed
     - not read
     - not read
   * - route_21
     - global-route stage after cts_10
     - Own tree (buf_4 local trees) at global route; worst path an ACS metric word through three repair buffers
     - −0.276
     - −3.187
     - +0.077 (fast)
     - 0
     - not routed
     - not read
     - not read
   * - ndr_01
     - records of post_05, route_15 and route_16, and a small routed case
     - The own tree's DRT-0206: its double-width trunk and H-tree nets were already broken after the first repair round (25 tree drivers without extracted wire), and the second round's connectivity check found them; not repeated on the small case
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - fence_02
     - 9be7b27 clean through the detailed route, then 3477695 from the first repair round
     - Whole flow with the fence join and the rounds' retry: 0 markers from the first round on (one net routed again), setup +0.089 ns after the closing round and +0.111 ns after the setup ECO; rev A0 SIGNOFF PASS (29 checks), setup +0.111 ns, hold +0.078 ns (fast); rev A1 SIGNOFF PASS (30 checks)
     - +0.111 after the setup ECO
     - 0
     - +0.066 (fast)
     - 0 at global route
     - 0 router markers from the first round on
     - not read
     - not read
   * - fifo_reset_01
     - 4ef0212 and the rev A1 patch of 2b5fed3
     - Rev A1's merge and FIFO under resets (``make fifo-reset-a1``): every run fails on the previous patch (144 to 173 memory input changes between edges, −9 at the port); the mended patch passes units 1 and 2, seeds 1 to 4; units 1 seed 8 and rev A0's seed 23 fail in the clear handshake
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_08
     - 4ef0212, two clean builds at checkout paths of 29 and 48 characters
     - Record build (``make signoff SIGNOFF_FLAGS=--record``) and a second build, stopped in the closing round: every stage digest equal between them and to fence_02's through the first repair round; nothing recorded
     - −0.165 after the first repair round
     - −5.133
     - −0.042 (fast)
     - not read
     - 0 router markers after the first round
     - not read
     - not read
   * - eco_16
     - 4ef0212, rev A1 ECO on a copy of release_08 A finished from the first repair round
     - The ECO with the reset-free clip level copy: 199 spares, two hold fixes, all margins met in round 1 (own paths setup +0.988 ns, hold +0.114 ns), XOR clean, 201 spares; not signed off
     - +0.988 on the ECO's paths
     - not read
     - +0.114 (fast) on the ECO's paths
     - not read
     - not read
     - not read
     - not read
   * - views_01
     - 4ef0212 and the hand-off script of 2b5fed3, on the database of eco_16's base
     - Liberty on each corner's SPEF: ``llr_valid`` clock-to-output +0.055 ns at slow and −0.028 ns at fast against the nominal SPEF; sign-off's slacks of the same port paths beside them
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release_09
     - 4ef0212, the two builds of release_08 gone on from the closing round
     - Record build A: rev A0 SIGNOFF PASS (28 checks), rev A1 SIGNOFF PASS (29 checks), figures recorded; build B at 48 characters equal at every stage of both revisions; rev A1 hold fix of ``sample_valid`` to ``spare_526`` from +0.017 to +0.114 ns; no release run
     - +0.111 at sign-off
     - 0 at sign-off
     - +0.078 at sign-off (fast)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.286
     - 73,427 placed (fill left out)
   * - views_02
     - 4ef0212 and the hand-off script of 2b5fed3, on the final rev A0 database of release_09 A
     - Liberty on each corner's SPEF against the nominal SPEF on the record build: ``llr_valid`` clock-to-output +0.054 ns at slow and −0.028 ns at fast; sign-off's port slacks beside them
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - eco_17
     - 4ef0212, rev A1 ECO with a hold margin of 1 ns on eco_16's base
     - Hold fixes in three rounds (51, 69 and 89 spare delays); the delays in front of the FIFO memory took the clip level copy's setup to −0.290 ns and the ECO stopped on its own setup miss; the stop after four rounds not reached
     - −0.290 on the ECO's paths
     - not read
     - +0.379 (fast) on spare_526/D
     - not read
     - not read
     - not read
     - not read
   * - fifo_clear_01
     - working tree of the commit adding this row, RTL and FIFO checks only
     - Mended clear handshake: the directed case and the core sweep fail on the previous RTL (659 of 2,352 rounds) and pass; ``fifo-reset`` seed 23 and ``fifo-reset-a1`` run 1:8 pass; testbench 16 of 16; dead times of single resets unchanged, two close pulses up to the 30th edge (core) and the 17th (decoder) with crossing paths at 6.0 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - cts_12
     - working tree of the commit adding this row, clean build at 29 characters, eight threads
     - Clock tree stage stopped at DPL-0017 with 47 hold delay cells joined to ``acs_0``; with delay cells left out of the group it legalises (1 cell joined)
     - +0.032
     - 0
     - −0.102 (fast)
     - not routed
     - not routed
     - not read
     - not read
   * - eco_18
     - deab0e1, rev A1 ECO with ``tests/cases/eco_stuck_hold.sh`` on eco_17's base
     - One hold check held at −0.5 ns: a spare ``mux2`` chained in front of ``spare_526_sdfrbpq_1/D`` in each of four rounds, then the ECO stopped with an error (48 checks under their margins); no final database
     - +0.988 on the ECO's paths
     - not read
     - −0.500 (held)
     - not read
     - not read
     - not read
     - not read
   * - release_10
     - 23163c9 stage inputs to the closing round, 9a1a128 from the setup ECO, clean build at 29 characters, eight threads, stopped
     - Record build of the mended clear handshake. Its first final database failed sign-off on max fanout (clk_dec tree root 16, a buffer with five loads and five diodes); with the setup ECO's fanout mend, two rounds met setup +0.086 ns and hold +0.053 ns (fast) with no slew, capacitance or fanout miss, and sign-off's electrical and slack checks passed; stopped during sign-off, and not gone on with once the flow changed (commit 5573ac2, run release_11)
     - +0.086 after the setup ECO
     - 0
     - +0.053 (fast)
     - 0 at global route
     - 0 router markers from the first round on
     - not read
     - not read
   * - dead_times_01
     - working tree of the commit adding this row, FIFO bench only
     - Latest resume edges at the 6.0 ns crossing bound with late resolution, seeds 1 to 60, with the bench counting from the last stopped edge: core reset the 24th edge (two pulses the 32nd), decoder reset write side open from the 16th (two pulses the 17th); the handshake's own edges give the same
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_11
     - 5573ac2 stage inputs to the closing round, 49462a1 from the setup ECO, clean build at 29 characters, 14 threads, stopped in sign-off
     - Record build of the faster flow: digests equal to release_10's through the first detailed route, synthesis to closing round in 2 h 31 min; the setup ECO stopped on a register over the fanout limit (5573ac2) and on a fault in repair_antennas after the mend (2beb169), then met in two rounds (setup +0.104 ns, hold +0.053 ns fast, no fanout miss); a trial of a delay mux2 in the rev A1 ECO still read +0.026 ns hold and was reverted
     - +0.104 after the setup ECO
     - not read
     - +0.053 (fast)
     - 0 at global route
     - 0 router markers from the first round on
     - not read
     - not read
   * - release_12
     - 47b0b2c (stage inputs of 49462a1), clean build at 29 characters, 14 threads, one uninterrupted make signoff SIGNOFF_FLAGS=--record
     - Record build of release 1.0.2 with the mended clear handshake: digests equal to release_11's through the first repair round, rev A0's final database in 1 h 38 min, whole make signoff in 2 h 40 min; SIGNOFF PASS for rev A0 (29 checks) and rev A1 (30 checks, 199 spares, XOR clean), FIFO reset checks pass (seed 23 and run 1:8 among them), floorplan-figures fails its 5 clock tree items
     - +0.083 at sign-off (rev A1 +0.090)
     - 0 at sign-off
     - +0.077 at sign-off (fast; rev A1 +0.078)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.288
     - 73,515 placed (fill left out)
   * - release_13
     - fd97364 (stage inputs of 47b0b2c), clean checkout at 39 characters and home of 24, 14 threads, one uninterrupted make signoff (release 1.0.2)
     - Release run of release 1.0.2: every stage digest of both revisions equal to release_12's; SIGNOFF PASS for rev A0 (30 checks) and rev A1 (31 checks) with both record checks passing; own checks as in release_12
     - +0.083 at sign-off (rev A1 +0.090)
     - 0 at sign-off
     - +0.077 at sign-off (fast; rev A1 +0.078)
     - 0 at global route
     - 0 router markers; DRC and LVS clean; 0 antenna nets
     - 1.288
     - 73,515 placed (fill left out)

2 Picture
=========

``place.png`` comes from build A of run release_07 (commit dad590a) and
``route.png`` from run release_12 (commit 47b0b2c). ``place.png`` shows its placement with the SRAMs
in grey, the cells coloured by unit (gates take the unit of the nearest
named register), the spare clusters in black and the pins in red. ``route.png`` is the routed
layout of the final rev A0 database, drawn from its GDS.
