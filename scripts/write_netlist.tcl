# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a database for simulation
# -----------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/write_netlist.tcl  (ODB in, NETLIST out)
source flow/settings.tcl
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(ODB)

write_verilog $::env(NETLIST)
puts "netlist written to $::env(NETLIST)"
