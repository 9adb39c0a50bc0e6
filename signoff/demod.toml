# -----------------------------------------------------------------------------
# demod.toml : sign-off configuration of the demodulator
# -----------------------------------------------------------------------------
include = "signoff/demod.limits.toml"
name    = "demod-$rev"
design  = "design.json"

[vars]
rev = "a0"

[files]
synth = "build/$rev/1_synth.v"
odb   = "build/$rev/6_final.odb"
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
