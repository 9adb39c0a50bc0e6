# -----------------------------------------------------------------------------
# demod.toml : sign-off configuration of the demodulator
# -----------------------------------------------------------------------------
include = "signoff/demod.limits.toml"
name    = "demod-$rev"
design  = "design.json"

[vars]
rev   = "a0"
final = "6_final"

[files]
synth = "build/$rev/1_synth.v"
odb   = "build/$rev/$final.odb"
gds   = "build/$rev/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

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
