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

![Routed layout of rev A0, run release_12](runs/route.png)

The picture is the routed layout of rev A0 from run release_12, the record
build of release 1.0.2 (commit 47b0b2c), drawn from its GDS. The die
is 3,845.76 x 971.46 um, the outline fixed at RTL freeze.

## Status

Release 1.0.1 is commit dad590a (run release_07): one uninterrupted `make
signoff` of a clean checkout, with an empty build folder and home, gave
SIGNOFF PASS for rev A0 and rev A1, with the record check passing. It
signs off only at that run's checkout paths. At paths of other lengths its
placement differs (run place_08), and there rev A1 misses hold by 0.029 ns
at the fast corner on a path that its ECO makes (run eco_14). Release 1.0.1
also has the clear handshake fault of the LLR FIFO that release 1.0.2
mends (below).

Release 1.0.2 is commit fd97364 (runs release_12 and release_13). Its
record build, run release_12, was a clean checkout of commit 47b0b2c,
whose stage inputs fd97364 keeps, at a checkout path of 29 characters,
with an empty build folder and home; it ran `make signoff
SIGNOFF_FLAGS=--record` once, without a stop, in 2 hours 40 minutes, and
gave SIGNOFF PASS for rev A0 (29 checks; setup +0.083 ns at slow, hold
+0.077 ns at fast) and for rev A1 (30 checks; +0.090 ns and +0.078 ns),
with rev A1 equivalent to the patched RTL, its GDS XOR clean against rev
A0 below Metal1 and its spares listed in `eco/a1_spares.txt`. Commit
fd97364 records those figures in `runs/signoff.csv`, and the table below
gives them. The release run, run release_13, was one uninterrupted `make
signoff` in a clean checkout of fd97364 at a checkout path of 39
characters and a home of 24: it gave SIGNOFF PASS for rev A0 (30 checks)
and rev A1 (31 checks) with both record checks passing, and the same
digest as the record build at every stage of both revisions. Main after
fd97364 changes no stage input. The design is **not signed off in full**:
the own floorplan-figures check fails on the clock tree targets (below),
so `make signoff` ends with an error although both sign-off runs pass.

What release 1.0.2 changes against release 1.0.1:

- The LLR FIFO's clear handshake takes no flag of an earlier round as the
  answer to a new one (Claystone-DMD Demodulator: Specification, section
  6.1). `write_hold` rises only while `read_ack` is seen low, and a core
  reset that comes before then waits in `write_owed` with the write side
  stopped. After a decoder reset that interrupts a round, `read_hold` falls
  and `read_ack` rises only on samples taken at least 48 ns after the reset
  fell. `make fifo-reset` plays a second core reset pulse during the end of
  a handshake, with a read whose response the FIFO must deliver, and a sweep
  of close pulses of either pin with the synchronizers on time; it fails on
  the RTL of release 1.0.1 (run fifo_clear_01).
- With every crossing path of the FIFO at its 6.0 ns bound and late
  resolution, the merge can write from the 24th clk_core edge after a core
  reset, and from the 32nd after a second one that falls before the write
  side has seen the previous round's `read_ack` fall, and reads are
  answered from the 14th edge after a decoder reset and from the 15th after
  two close pulses (specification, section 6.4). `make fifo-dead-times`
  measures these edges, counting from the last edge at which the write side
  was stopped (run dead_times_01).
- Rev A1's FIFO takes the clip level of a stored LLR from `limit_held_n`,
  five spare flops without a reset that copy the merge's `limit` register,
  in place of `limit` itself, which the core reset clears between clk_core
  edges (specification, section 10.1). `make fifo-reset-a1` checks it and
  fails on the patch of release 1.0.1 in every run (run fifo_reset_01). The
  ECO maps the copy onto five spare flops with their reset pins on
  tie-high nets.
- Each corner's hand-off Liberty is written on its own SPEF, extracted with
  sign-off's parasitics for that corner (capacitance times 1.12 at slow,
  1.0 at typical and 0.88 at fast), and the three SPEF files are delivered
  (Claystone-DMD Demodulator: Integration Notes, section 7). Against one
  nominal SPEF for all three, the slow view's clock-to-output of
  `llr_valid` is 0.054 ns later and the fast view's 0.028 ns earlier (run
  views_02, read by `scripts/port_arcs.py`).
- Placement and both clock tree scripts mirror cells in the order of their
  names (`flow/mirror.tcl`) in place of the tool's `optimize_mirroring`,
  whose order follows the process's address layout (run place_08). Builds
  at checkout paths of 28 to 59 characters gave the same digest at every
  stage through the closing round (run paths_01), and two clean builds of
  commit 4ef0212 at 29 and 48 characters at every stage of both revisions
  (run release_09).
- Rev A0's stages run OpenROAD with 14 threads, and the rev A1 ECO and the
  hand-off views with eight. Results repeat at one thread count only.
- The clock tree stage joins repair's new data cells inside the ACS region
  to its group before legalisation (`flow/fences.tcl`), so that setup
  repair buffers of the metric paths stay inside the region (run
  fence_01), and joins no hold delay cell, which can pack the region's
  corner so that legalisation cannot place one of its registers (run
  cts_12). Placement and the global-route stage do not join, since there
  the join made legalisation displace the region's cells.
- Each repair round routes the nets that its detailed route leaves with
  markers again, by a full global route with the memories' Metal4
  obstructions present, and counts its markers by a check of the final
  wires, since an incremental global route reroutes only nets whose pins
  moved (run route_18). `flow/post_route.tcl` and `flow/repair_round.tcl`
  share the procedures of `flow/round_procs.tcl`.
- Only the setup ECO repairs antennas after its own detailed route. The
  repair rounds before it write the nets that their route takes over the
  antenna ratio to a report, and the next round places their diodes on the
  routed wires before its reroute. Each antenna round after a route is a
  full incremental detailed route of 11 to 16 minutes (run release_10).
- The closing round and the setup ECO mend hold to their 0.05 ns margin
  with the smallest delay cell, since the resizer's one hold cell,
  `dlygate4sd3_1`, is slower at the slow corner than the setup slack of the
  chains' first scan inputs (run hold_01). The setup ECO runs in up to
  three rounds until its own extraction reads at least +0.05 ns of setup
  and +0.04 ns of hold with no net over the fanout limit.
- The setup ECO shares out the loads of every net over the kit's fanout
  limit of 8 input pins, antenna diodes included, after its antenna repair.
  A clock net's loads go to twins of its buffer on the same input. A data
  net keeps its nearest loads, and the others go to buffers that hang on
  the net: copies of the driver where it is a buffer, and `sg13g2_buf_2`
  where it is a register.
- The rev A1 ECO times the paths that it makes and the rev A0 nets that it
  taps on an extracted copy of its routed candidate, at the slow, typical
  and fast corners in modes func and shift, each in a session of its own,
  and fixes a miss with spare cells before it writes the final database
  (Building and testing, below).

Sign-off and the flow time the standard cells on the kit's Liberty. In run
release_12 sign-off timed 41,696 endpoints of rev A0, 2,802 of them
under timing exceptions, and 41,686 of rev A1, 2,792 under exceptions.

The own checks on the final rev A0 netlist and database of run release_12:
the scan shift through all 8 chains (1,583 shifts), the four-state reset
check, the FIFO reset check (seeds 1 to 4 and 23, the
directed case of a second core reset pulse during the end of a handshake,
and both sweeps) and the spare coverage (4,662 spares, 6.36% of 73,351
instances) pass; the floorplan-figures check fails 5 of its items
(specification, section 7.3).

Rev A1 maps both changes onto 199 spare cells of rev A0, two of them hold
fixes of its own paths, keeps every instance of rev A0 in place, and its
GDS XORs clean against rev A0 on every layer below Metal1 (Claystone-DMD
Demodulator: Specification, section 10.1; run release_12). The XOR fails
on a copy of the rev A1 GDS with one cell moved, as it must. `make
fifo-reset-a1` passes units 1 and 2 with seeds 1 to 4 and one unit with
seed 8.

The following table gives each target of the hand-off sheet against the
figure measured in the record build of release 1.0.2 (run release_12,
commit 47b0b2c) on its final databases.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C) | 7.142 ns, 0.215 ns uncertainty, 5% derates | met, WNS +0.083 ns, extracted parasitics, kit's Liberty | release_12 |
| Hold, recovery, removal | no violation | met at every corner in both modes, worst hold +0.077 ns (fast) | release_12 |
| Port budgets | ddc* 2.9 ns in, llr_ready 4.0 ns in, llr_* 3.6 ns out; scan 5.0 ns | met in both modes | release_12 |
| Clock pins | 150 ps slew at typical, port registers within 0.5 ns of the mean | 116.7 ps worst; port registers within 0.343 ns (clk_core) and 0.005 ns (clk_dec) | release_12 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst slew 0.589 ns against the SRAM pin's 0.595 ns at slow, worst fanout 8 of 8 | release_12 |
| Decoding rate, both channels | at least 40 Msym/s | 50.34 Msym/s with FB_UNITS = 1 over windows decoded back to back, while both buffers held ready windows; sustained rate with a sample every cycle on both channels somewhat lower, about 49.5 Msym/s, which no run has measured | bench run `test=workload`, release_12 |
| Outline | die at most 3,740,000 um2 | 3,736,000 um2 (3,845.76 x 971.46 um) | release_12 |
| Placed instances | 33,000 planned | 54,746 logic cells without buffers and ties, 8,692 registers, 73,515 placed instances with tie, tree, repair and spare cells (fill left out); FB_UNITS = 1 | release_12 |
| Spare cells | at least 2% of instances, every point within 60 um of each type | 666 clusters, 4,662 cells, 6.36%; every row point within 57.0 um of each type on the final database | own check, release_12 |
| Scan | full scan, 8 chains | 7 chains on clk_core and 1 of 71 flops on clk_dec; shift simulation passes on the final netlist (1,583 shifts) | own check `scan-shift`, release_12 |
| Routing | no overflow, no DRC | global route 0 overflow, 0 router markers, 0 opens or shorts | release_12 |
| Antennas | clean | clean | release_12 |
| Static IR drop | 3% per rail | 0.29% (3.44 mV) on VSS, 0.25% (3.03 mV) on VDD, ideal supplies on the TopMetal1 pins | release_12 |
| DRC, LVS | clean | DRC clean (862 rules); LVS clean | release_12 |
| Power | none given | 152.4 mW at the workload's activity, kit's Liberty | release_12 |
| RTL line and branch coverage | 90% | 100% lines, 98.8% branches | release_12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the gated-clock bench, 27 and 17 by the testbench alone; mutants 7, 30 and 96 shown unreachable or unseen at the ports | release_12, bench_02, bench_03 |
| Rev A1 | signed off, XOR clean below Metal1 | SIGNOFF PASS, 30 checks; XOR clean below Metal1, 199 spares; setup +0.090 ns, hold +0.078 ns (fast) | release_12 |

The floorplan-figures check holds both clock trees to the specification's
targets (section 7.3), with parasitics estimated from placement. On the
final database of run release_12 the stock tree gives clk_core 3.797 ns of
insertion, 0.719 ns of skew, 0.421 ns of slew at an SRAM clock pin and an
SRAM lead of 0.685 to 0.865 ns, and clk_dec 1.672 ns of insertion with
0.018 ns of skew, so 5 of its items fail. This check is the project's own,
and sign-off's clock checks pass.

The clock tree is the stock one. The own clk_core tree (`make cts
CTS_TCL=flow/cts_own.tcl`: a trunk from the west pin, an H-tree and gated
H-trees) is not in the flow. With `sg13g2_buf_4` local trees it reads
2.42 ns of insertion, 0.226 ns of skew (0.168 ns at fast) and a clock power
estimate of 37.9 mW against the stock tree's 70.6 mW on the same placement
(run cts_10), but its worst memory tap misses the slew target and it loses
setup on the ACS metric paths at the stage (−0.231 ns) and at global route
(−0.276 ns, run route_21). Its routed builds stop in the second repair
round, in the router's connectivity check on the tree's trunk and H-tree
nets (DRT-0206, runs route_15 and route_16): those nets, the only ones with
the double-width rule, are broken after the first round by a command that
is not yet known (run ndr_01). The clock network's power and the budget of
the next release are in the specification, section 8.8 (run power_01).

Two of the locked limits misstate the hand-off sheet: `cells` = 66,000 is
twice the planned 33,000 instances, and the port budgets are locked for mode
func only, with no budget for the scan ports, so the project's configuration
adds shift-mode entries and 5 ns scan budgets. The plan's size of about 33,000
placed instances was an estimate. Trial synthesis counted 52,368 cells for
one unit and 81,742 for two, so one unit is used (Claystone-DMD Demodulator:
Specification, section 8.6).

The following weaknesses are known and open:

- Release 1.0.1's placement follows the checkout path (runs release_06 and
  place_08). Release 1.0.2 repeats every stage digest at checkout paths of
  29 and 39 characters (runs release_12 and release_13); other thread
  counts give other routed results.
- The global router's region adjustments leave the first and last rows
  and columns of global-route cells of each region open, so the Metal4
  closure over a memory and the Metal5 closure in its edge rows both leak
  at their edges (run route_18). Nets that the global route stage sends
  through such a gap end with shorts at a memory's pin edge after the
  first detailed route (2 markers in run fence_02), and each round's retry
  routes them again. The gap itself is not closed.
- The rev A1 ECO has no spare fix for a setup miss on a path that it makes
  itself, and stops with an error there. Its hold fix (a spare mux2 as a
  buffer) took the path that fails release 1.0.1 at other paths from
  +0.025 to +0.125 ns (run eco_14), and its fix for a tapped net's setup
  took a net from +0.313 to +0.346 ns under a raised margin; its stops on
  an incomplete timing result and on its own setup miss were each seen
  once with a bad input (run eco_15). Under a hold margin of 1 ns its hold
  delays in front of the FIFO memory took its own setup to −0.290 ns and it
  stopped on that miss (run eco_17). With `tests/cases/eco_stuck_hold.sh`
  holding one pin's hold at −0.5 ns, it chained a spare `mux2` in front of
  that pin in each of four rounds and then stopped with an error, writing
  no final database (run eco_18). Its stop when no free spare `mux2` or
  `xor2` is left has not been seen.
- Only the setup ECO checks the fanout limit after routing. The earlier
  routed stages report slew and capacitance only, the tree builder can
  leave a root over the limit, and each antenna repair can put more diodes
  on a net, so the setup ECO needs a second round when its own antenna
  repair takes a net over the limit (runs release_10 and release_12).
- Two sign-offs with their own checks take most of the machine's 48 GB,
  and a third run beside them was stopped by the kernel.
- The second repair round loses setup (−0.165 to −0.661 ns in run fence_02)
  through repeaters that `repair_design` puts on unrouted nets and through
  its legalisation, which put a new `sg13g2_buf_1` on an ACS metric net
  just outside the region, where it drove 0.177 pF. The repair rounds do
  not join their new cells to the region, since a join can make
  legalisation place the whole region again (runs fence_01 and cts_10).
  The closing round recovers the loss, and repeats the earlier rounds'
  reroute, antenna and fill steps instead of sharing them.
- Only the closing round and the setup ECO close Metal5 in the memories'
  edge rows (run release_03). The earlier rounds keep the rows open, and
  their markers are left to the retry above.
- The fence-joining route script gains 0.25 to 0.38 ns of setup, but left
  a clock net shorted to VSS at a memory's pin edge (run route_16), so it is
  not in the flow. The clock tree stage's join works on the placement of
  release 1.0.2 (run fence_01), but on another placement the same join can
  make legalisation place the whole region again, as it did in the own
  tree's stage (run cts_10), and the stock tree's stage has no guard
  against it.
- Of 30 mutants 27 are caught by the testbench, one proved equivalent and
  one set aside, and of 20 control mutants 17, one proved equivalent. The
  gated-clock bench catches three more (run bench_03), but an extra bench
  does not count at a release. No legal input tells the mutants of
  `leading_run[22]` and `above_count[31]` apart, and the one of
  `request2_valid` changes only an SRAM's pins during a core reset. After a
  core reset the clip level of 5 hides some LLR errors (−14 read as −13
  passed), and a half-symbol inversion under INVERT is not caught by the
  bit-error assertion (run a1_bench_03). The gated-clock bench lets a
  disabled channel's sample clock run to the 9th edge after the disabling
  packet, which the RTL reaches, where the specification says about 8
  cycles; its idle rule for the datapath clock reads idleness at the ports,
  so a gate that closes up to about 10 cycles late passes (run bench_03).
- The clear handshake is proved by simulation only, with the synchronizers
  resolving on time in the directed runs and late at random in the seeded
  ones. With late resolution, a word offered at the 3rd clk_core edge after
  a core reset pulse that spans no clk_core edge can be taken before the
  write side sees the reset, and is then lost; the merge writes nothing
  before the 6th edge after a core reset, so this was seen only in a sweep
  that offers words earlier than the merge can (run fifo_clear_01).
- FB_UNITS = 2 was not run, and the pair bit at the down-converter
  interface is not yet agreed with that block. The testbench's disable run
  waits 200 cycles after a re-enable before it plays samples, which holds
  for FB_UNITS = 1 only (specification, section 4.5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the generated constants package |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `model/` | Bit-exact Python reference, its tests, and the generators of the constants package and of the test vectors |
| `tests/` | Benches of the own checks, and the gated-clock bench that the sign-off runs beside the testbench |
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
Python 3 with NumPy and pytest, `setarch` from util-linux, and the IHP SG13G2
kit in `$PDK_ROOT`. OpenROAD runs under `setarch -R`, with address-space
randomisation off, where the host allows it. The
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
round's extraction, and `make setup-eco` repairs setup and hold again on
the closing round's own extraction, in up to three rounds until a round's
extraction reads at least +0.05 ns of setup and +0.04 ns of hold, which
`make finish` then reads; `ROUTED = 5_5_closing` finishes from the closing
round, `ROUTED = 5_4_repair` from the second round, `ROUTED = 5_route` from
the first and `ROUTED = 5_2_detail_route` from the detailed route
instead), `make signoff`
runs the whole flow to GDS, with rev A1's synthesis beside it, and then
`make signoff-a0` (the whole sign-off of rev A0, its hand-off views and
the own checks) and `make signoff-a1` (the ECO, then the sign-off of rev
A1 beside its views, the XOR's negative test and its FIFO reset check)
side by side, and
`SIGNOFF_FLAGS=--record` writes each run's figures to `runs/signoff.csv`; `make views` writes the hand-off views
(abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast
corners, each Liberty written on its corner's SPEF with sign-off's
parasitics for that corner, SDC by mode and GDS) to `build/a0/views/`, and `make own-checks` runs the
project's own scan-shift, reset, FIFO reset and floorplan checks. `make
fifo-dead-times` measures the FIFO's dead times after one or two close
reset pulses with each crossing path at its bound. `make
count` synthesises both unit counts. Results go to `build/`.

Each stage writes a digest of its outputs to `build/a0/reports/STAGE.digest`:
the DEF and routing guides of a database, a netlist as written, and a SPEF
without its date line. `make compare-digests OTHER=path/to/build/a0` sets
two builds side by side and names the first stage that differs. With
`STEP_DIGESTS=1` in the environment, placement also writes the DEF digest
after each of its steps to `build/a0/reports/3_place_steps.txt`.

Rev A1 is rev A0 with the patches in `eco/` applied to a copy of `rtl/` and
`tb/` (Claystone-DMD Demodulator: Specification, section 10). `make
a1-sources` writes the copy to `build/a1/src`, and `make a1-bench` runs
`signoff run signoff/demod_a1.toml --only
lock,design,bench,coverage,mutants` on it.

Rev A1 is built as a metal-only ECO of the rev A0 final database, which
`make finish` leaves. `make eco` synthesises the patched copy into
`build/a1/1_synth.v`, against which the equivalence check runs, and maps the
two changes onto spare cells of rev A0 by `flow/eco.tcl`. The ECO routes
its changes, writes a candidate database, and times every path through a
spare it uses, and every rev A0 net that it taps, on an extracted copy at
the slow, typical and fast corners in modes func and shift, each corner and
mode in a session of its own (`flow/eco_extract.tcl`, `flow/eco_timing.tcl`;
results in `build/a1/eco_timing/` and `build/a1/reports/eco_timing.txt`).
Its own paths must keep 0.05 ns of hold and 0.10 ns of setup and a tapped
net 0.03 ns of setup at every corner; a hold miss gets a spare buffer (a
mux2 or xor2 with its other inputs on the low tie) in front of its data pin,
a tapped net that misses setup has the ECO's loads moved behind one, and
the candidate is routed and timed again, up to four rounds; a setup miss on
the ECO's own path, or a miss left after four rounds, stops the ECO with an
error. It then writes `build/a1/6_final.odb` with its DEF, netlist and GDS,
and runs `make
a1-xor`, the XOR of the rev A1 GDS against rev A0 on every layer below
Metal1, and `make a1-spares`, which writes the list of spares used to
`eco/a1_spares.txt`. `make a1-xor-negative` shows the XOR failing on a copy
of the rev A1 GDS with one cell moved.
