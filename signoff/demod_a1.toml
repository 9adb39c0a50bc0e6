# -----------------------------------------------------------------------------
# demod_a1.toml : sign-off configuration of the rev A1 respin
# -----------------------------------------------------------------------------
# Run `make a1-sources` first, which writes the patched RTL and testbench
# that eco/demod_a1.json names.
include = "signoff/demod.limits.toml"
name    = "demod-$rev"
design  = "eco/demod_a1.json"

# The flat layout of 67,000 instances makes the gate-level, power and deck
# runs long, so every time-out is four times the stock one.
patience = 4

[vars]
rev   = "a1"
final = "6_final"

[files]
synth = "build/$rev/1_synth.v"
odb   = "build/$rev/$final.odb"
gds   = "build/$rev/6_final.gds"

# =============================================================================
# Frozen rev A0 database
# =============================================================================
# Rev A1 is a metal-only respin. Every cell of rev A0 keeps its master and
# place, fill included, so no layer below Metal1 changes, and the clock tree,
# the pins and the outline stay as they are. The power grid's top layers
# carry no signal, so their wires stay too.
[frozen]
start  = "build/a0/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The respin uses spare cells alone.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# =============================================================================
# Corners
# =============================================================================
# The standard cells are timed on the kit's own Liberty, which the flow
# reads too. Without these entries sign-off reads the copy in the flow
# platform, an older revision of the same corners whose input pins carry
# less capacitance; on it the release_04 database read setup 0.20 ns better
# than on the kit's views, where it missed by 0.065 ns (runs corr_02 and
# setup_eco_01).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# =============================================================================
# Port budgets that the locked limits leave out
# =============================================================================
# The scan ports are timed against the tester's shift clock at the chip pins.
# Integration notes, section on scan, give these budgets to the chip.
[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 5.0]

# The functional ports keep their budgets in shift mode, as the specification
# states them for every mode.
[[timing.port]]
name      = "ddc*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "llr_ready"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
output_ns = [0.0, 3.6]

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.u_write_gray_sync.d"]
reason = "LLR FIFO pointers, Gray-coded so that one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_hold", "u_fifo.write_ack", "u_fifo.read_hold", "u_fifo.read_ack"]
reason = "LLR FIFO clear handshake, level flags that each stay set for several periods of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.memory"]
reason = "LLR FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_dec_n"]
reason = "asynchronous reset pins, released through rst_sync in each domain"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement and compared in functional mode"

# =============================================================================
# Power
# =============================================================================
[power]
workload = "test=workload"
from_ns  = "nominal_start_ns"
to_ns    = "nominal_end_ns"

# =============================================================================
# Gated clocks
# =============================================================================
# The top-level testbench sees the ports alone, and a clock gate that never
# closes changes no output. This bench binds a probe to every clock gate cell
# and holds a disabled channel's sample clock and an idle unit's datapath
# clock stopped. It runs in the coverage and mutant checks, on the RTL only.
[[extra_bench]]
top      = "clock_gate_tb"
files    = ["tests/clock_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
