# Claystone-DMD demodulator

Claystone-DMD (`demod`) is the two-channel soft-output demodulator of the
flight-test telemetry ground receiver chip. It takes the down-converter's
timing- and carrier-corrected samples of two channels of quaternary multi-h
CPM (h alternating 4/16 and 5/16, 3RC pulse, 2 samples per symbol, up to
20 Msym/s each), decodes them with a windowed max-log forward-backward
recursion over the 16-state tilted-phase trellis, and hands two 6-bit LLRs per
symbol to the LDPC decoder through an asynchronous FIFO. It is built in IHP
SG13G2 at 140 MHz (`clk_core`) with the decoder side at 125 MHz (`clk_dec`),
as one flat level with 10 SRAM macros and one forward-backward unit.

![Routed layout of rev A0, run post_04](runs/route.png)

The picture is the routed layout of rev A0 from run post_04 (the second
repair round on runs route_11 and post_02), drawn from its GDS. The die is
3,845.76 x 971.46 um, the outline fixed at RTL freeze.

## Status

Rev A0 is **signed off**: `make signoff-a0 SIGNOFF_FLAGS=--record` on a
checkout of commit ac833fd gave SIGNOFF PASS (run signoff_06). Its build is
the flow of that commit, whose stages up to the detailed route are those of
commit 6dbc81e (run route_11), followed by the repair round after detailed
routing (run post_02) and the second repair round (run post_04). Later
commits change only rev A1's patches, model rule, vectors and ECO, documents,
run records and the pending list, so make finds every rev A0 stage of that
build current.

Rev A1 is **signed off**: `make signoff-a1 SIGNOFF_FLAGS=--record` on a
checkout of commit a3fd4b1, with the final rev A0 database of run post_04 as
its base, gave SIGNOFF PASS demod-a1 with 30 checks passed (run signoff_08).
Its ECO (run eco_13) maps both changes onto 196 spare cells, routes to no
marker, keeps every instance of rev A0 in place and reroutes 590 nets, and
its GDS XORs clean against rev A0 below Metal1. Equivalence with the patched
RTL holds for all 8,683 registers and 16 outputs, setup is met with
+0.019 ns and hold with +0.041 ns, and the worst slew on an ECO net is
0.859 ns against 1.0 ns. The symmetric clip is applied as the LLR FIFO
stores each word, by the merge's limit register, since on the FIFO's write
register it missed setup by 6.45 ns (run eco_04). An INVERT write applies
from the channel's next symbol, as design review R13 asks, with a second
spare flop per channel that holds the inversion of a symbol's first sample
for its second (Claystone-DMD Demodulator: Specification, section 10.1). The
rev A1 bench passes on it with 12 of 12 runs and 27 of 30 mutants (runs
a1_bench_02 and signoff_08). The slew and antenna misses of the earlier
trials were long wires driven by the smallest spares, and are now carried by
inverter chains one link every 110 µm (runs eco_10 to eco_13).

Release 1.0 is not made. Each revision was signed off on a build whose
stages ran at different commits with unchanged inputs, and `make signoff`
from a clean checkout, which rebuilds both revisions from committed files,
has not run to its end: a run on commit 814c409 completed the detailed
route and the first repair round, and was stopped in the second. That run also showed that placement is not bit-exact between runs
(2 of 68,566 instances mirrored differently from the build of record). The
design is signed off only when such a run gives SIGNOFF PASS for both
revisions and the own checks pass, and the own floorplan-figures check
still fails on the stock tree.

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that produced it. Runs signoff_06,
post_04, post_02 and route_11 ran on the rev A0 sign-off commit's flow, as stated
above.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C) | 7.142 ns, 0.215 ns uncertainty, 5% derates | met, WNS +0.019 ns, extracted parasitics | signoff_06 |
| Hold, recovery, removal | no violation | met at every corner in both modes, worst hold +0.069 ns (fast) | signoff_06 |
| Port budgets | ddc* 2.9 ns in, llr_ready 4.0 ns in, llr_* 3.6 ns out; scan 5.0 ns | met in both modes | signoff_06 |
| Clock pins | 150 ps slew at typical, port registers within 0.5 ns of the mean | 135.3 ps worst; port registers within 0.456 ns (clk_core) and 0.482 ns (clk_dec) | signoff_06 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst slew 0.977 ns against 1.0 ns at slow | signoff_06 |
| Decoding rate, both channels | at least 40 Msym/s | 50.34 Msym/s (saturated workload) | bench run `test=workload`, signoff_06 |
| Outline | die at most 3,740,000 um2 | 3,736,000 um2 (3,845.76 x 971.46 um) | signoff_06 |
| Placed instances | 33,000 planned | 54,867 logic cells without buffers and ties, 8,679 registers, 73,721 instances with tie, tree, repair and spare cells (fill left out); FB_UNITS = 1 | signoff_06 (size), own check on post_04 |
| Spare cells | at least 2% of instances, every point within 60 um of each type | 666 clusters, 4,662 cells, 6.32%; every row point within 54.4 um of each type on the final database | own check on post_04 |
| Scan | full scan, 8 chains | 7 chains on clk_core and 1 of 59 flops on clk_dec; shift simulation passes on the final netlist (1,583 shifts) | own check `scan-shift` on post_04 |
| Routing | no overflow, no DRC | global route 0 overflow, 0 router markers | route_11, post_02, post_04 |
| Antennas | clean | clean | signoff_06 |
| Static IR drop | 3% per rail | 0.24% (2.9 mV) on VSS, 0.19% on VDD, ideal supplies on the TopMetal1 pins | signoff_06 |
| DRC, LVS | clean | DRC clean (862 rules); LVS clean | signoff_06 |
| Power | none given | 151.2 mW at the workload's activity | signoff_06 |
| RTL line and branch coverage | 90% | 100% lines, 98.7% branches | signoff_06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; mutant 7 shown unreachable (bench_02) | signoff_06, bench_02 |
| Rev A1 | signed off, XOR clean below Metal1 | SIGNOFF PASS, 30 checks; XOR clean below Metal1, 196 spares, 0 cells added, moved or resized; setup +0.019 ns, hold +0.041 ns | eco_13, signoff_08 |

The own checks on the final netlist and database are the scan shift through
every chain, the four-state reset check, the FIFO reset check, the floorplan
figures and the spare coverage. All passed on run post_04's final netlist
and database (runs signoff_05 and signoff_06) except the floorplan figures, which hold both
clock trees to the specification's targets (section 7.3): the stock tree
gives clk_core 3.785 ns of insertion and 0.661 ns of spread, and clk_dec
1.924 ns and 1.204 ns, estimated from placement, so 7 of its items fail.
This check is the project's own, and sign-off's clock checks pass.

The clock tree is the stock one. The own clk_core tree (`make cts
CTS_TCL=flow/cts_own.tcl`: a trunk from the west pin, an H-tree and gated
H-trees) takes the insertion delay from 3.88 to 2.54 ns and the register
spread from 0.62 to 0.30 ns on the same placement. Its first routed run lost
setup to tree cells that joined the ACS fence and displaced 853 of the
loop's cells; kept out of the fence, it reads −0.527 ns after global-route
repair against the stock tree's −0.369 ns (run route_13), and after the
detailed route and the first repair round −0.514 ns with hold −0.087 ns
and 24 router markers, against the stock tree's −0.217 ns (run post_05). It
has not reached a final database. Repair buffers on nets inside the fence
joined no group and were legalised up to 160 µm outside it; with them joined
to the fence before each legalisation of the global-route stage, the own
tree meets setup there with +0.028 ns (run route_14, a route script kept off
the main flow until a routed run, since the signed-off builds used that of
commit ac833fd). Its targets are in the specification,
section 7.3, and the own floorplan-figures check holds the tree to them, so
it fails on the stock tree.

Two of the locked limits misstate the hand-off sheet: `cells` = 66,000 is
twice the planned 33,000 instances, and the port budgets are locked for mode
func only, with no budget for the scan ports, so the project's configuration
adds shift-mode entries and 5 ns scan budgets. The plan's size of about 33,000
placed instances was an estimate. Trial synthesis counted 52,368 cells for
one unit and 81,742 for two, so one unit is used (Claystone-DMD Demodulator:
Specification, section 8.6).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the generated constants package |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `model/` | Bit-exact Python reference, its tests, and the generators of the constants package and of the test vectors |
| `tests/cases/` | Test vectors generated by `model/gen_vectors.py` |
| `doc/` | Specification (`plan.rst`, with `arithmetic.rst`), ports and registers, integration notes, design review |
| `flow/` | Constraints by mode, Yosys and OpenROAD stage scripts, settings |
| `scripts/` | The project's own checks of the floorplan, scan and constraint targets |
| `signoff/` | Sign-off configurations of rev A0 and rev A1, and the locked limits |
| `eco/` | Rev A1 patches to the RTL and the testbench, and its design file |
| `runs/` | Table of flow runs, a record of each deciding run, and the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. The
design is one flat level, so no timing script across a hierarchy is needed.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, `signoff run signoff/demod.toml --only
lock,design,bench,coverage,mutants`, then the flow through placement with the
project's own checks of the floorplan, scan, constraints and spare coverage,
and `signoff run --early` on the placed database. `make place` builds through
placement alone, `make cts` and `make route` continue from it (global route
and detailed route are separate stages, `make extract` writes the SPEF of
the detailed route at both corners, `make post-route` repairs timing and
antennas on it and routes again, `make repair-round` repeats the repair
on that round's extraction, with the clock sinks and memory inputs over
their limits, and `make closing-round` runs a last round on the second
round's extraction, which `make finish` then reads; `ROUTED = 5_4_repair`
finishes from the second round, `ROUTED = 5_route` from the first and
`ROUTED = 5_2_detail_route` from the detailed route instead), `make signoff`
runs the whole flow to GDS and then `make signoff-a0` (the whole sign-off
of rev A0, its hand-off views and the own checks) and `make signoff-a1`
(the ECO, the sign-off of rev A1, its views and the XOR's negative test)
side by side, and
`SIGNOFF_FLAGS=--record` writes each run's figures to `runs/signoff.csv`; `make views` writes the hand-off views
(abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF,
SDC by mode and GDS) to `build/a0/views/`, and `make own-checks` runs the
project's own scan-shift, reset, FIFO reset and floorplan checks. `make
count` synthesises both unit counts. Results go to `build/`.

Rev A1 is rev A0 with the patches in `eco/` applied to a copy of `rtl/` and
`tb/` (Claystone-DMD Demodulator: Specification, section 10). `make
a1-sources` writes the copy to `build/a1/src`, and `make a1-bench` runs
`signoff run signoff/demod_a1.toml --only
lock,design,bench,coverage,mutants` on it.

Rev A1 is built as a metal-only ECO of the rev A0 final database, which
`make finish` leaves. `make eco` synthesises the patched copy into
`build/a1/1_synth.v`, against which the equivalence check runs, and maps the
two changes onto spare cells of rev A0 by `flow/eco.tcl`, which writes
`build/a1/6_final.odb` with its DEF, netlist and GDS. It then runs `make
a1-xor`, the XOR of the rev A1 GDS against rev A0 on every layer below
Metal1, and `make a1-spares`, which writes the list of spares used to
`eco/a1_spares.txt`. `make a1-xor-negative` shows the XOR failing on a copy
of the rev A1 GDS with one cell moved.
