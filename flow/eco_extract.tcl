# -----------------------------------------------------------------------------
# eco_extract.tcl : parasitics of a rev A1 candidate database by corner
# -----------------------------------------------------------------------------
# Usage: ODB=candidate.odb SPEF_STEM=stem openroad -no_init -exit flow/eco_extract.tcl
# Writes stem_slow.spef, stem_typ.spef and stem_fast.spef. Extraction rewrites
# the wires of every net (see extract.tcl), so the ECO extracts a copy of its
# candidate in this session of its own and keeps its own database unextracted.
source flow/views.tcl
read_db $::env(ODB)

# The rules and factors of parasitics.tcl, with the typical corner at the
# nominal values as sign-off takes it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(SPEF_STEM)_$corner.spef
}
puts "eco_extract: complete"
