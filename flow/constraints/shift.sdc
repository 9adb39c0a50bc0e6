# -----------------------------------------------------------------------------
# shift.sdc : scan-shift constraints of demod
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_core -period 50.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

create_clock -name clk_dec -period 50.000 [get_ports clk_dec]
set_clock_uncertainty -setup 0.250 [get_clocks clk_dec]
set_clock_uncertainty -hold  0.050 [get_clocks clk_dec]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses every reset synchroniser, so that the pins control the
# reset flops directly.
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Derates and electrical limits
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]
# A gate that drives a longer slew than 1.0 ns at the slow corner loses more
# than a buffer would cost (plan, section 8.7). The clock pins' limit is
# kept by the tree itself, since OpenROAD's repair does not see a limit set
# with -clock_path.
set_max_transition 1.0 [current_design]

# =============================================================================
# Port drivers and loads
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core: samples and packets
# =============================================================================
# The functional ports keep their functional budgets, since the tester drives
# and strobes them on the same clocks.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2.9 [get_ports ddc*]
set_input_delay {*}$core -min 0.0 [get_ports ddc*]

# =============================================================================
# clk_dec: LLR stream
# =============================================================================
set dec [at_mean_arrival clk_dec]
set_input_delay  {*}$dec -max 4.0 [get_ports llr_ready]
set_input_delay  {*}$dec -min 0.0 [get_ports llr_ready]
set_output_delay {*}$dec -max 3.6 [get_ports {llr_valid llr_data* llr_chan llr_type llr_first}]
set_output_delay {*}$dec -min 0.0 [get_ports {llr_valid llr_data* llr_chan llr_type llr_first}]

# =============================================================================
# Scan ports
# =============================================================================
# Chains 0 to 6 shift on clk_core and chain 7 on clk_dec, with a tenth of the
# shift period for the tester on each side.
set_input_delay  {*}$core -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$dec  -max 5.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$dec  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$dec  -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$dec  -min 0.0 [get_ports {scan_out[7]}]

# =============================================================================
# Resets
# =============================================================================
# With the synchronisers bypassed the reset pins clear every flop directly.
# The tester holds them steady through a shift, so only the reset tree is
# bounded.
# The bound ends on register pins, so that antenna diodes that the router
# adds to a reset net are neither timed nor counted under it.
set reset_ends [concat [all_registers -async_pins] [get_pins {u_fifo.u_core_reset_sync.stage1*/D u_fifo.u_dec_reset_sync.stage1*/D}]]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n}] -to $reset_ends
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n}] -to $reset_ends

# =============================================================================
# Clock crossings
# =============================================================================
# The Gray write pointer into the read side's synchroniser, bounded below one
# clk_core period so that at most one bit is in flight.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_fifo.u_write_gray_sync.stage1*/D]
# Metastability in the first stage is resolved by the second, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_fifo.u_write_gray_sync.stage1*/D]

# The Gray read pointer into the write side's synchroniser, bounded below one
# clk_dec period so that at most one bit is in flight.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_pins u_fifo.u_read_gray_sync.stage1*/D]
# Metastability in the first stage is resolved by the second, so no hold check applies.
set_false_path -hold -from [get_clocks clk_dec] -to [get_pins u_fifo.u_read_gray_sync.stage1*/D]

# The write side's hold and acknowledge flags into the read side's
# synchroniser. Each is a level that stays set for several clk_dec periods, so
# only its latency matters, and the bound of the pointers keeps the dead times.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_fifo.u_write_state_sync.stage1*/D]
# Metastability in the first stage is resolved by the second, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_fifo.u_write_state_sync.stage1*/D]

# The read side's hold and acknowledge flags into the write side's
# synchroniser, bounded as above.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_pins u_fifo.u_read_state_sync.stage1*/D]
# Metastability in the first stage is resolved by the second, so no hold check applies.
set_false_path -hold -from [get_clocks clk_dec] -to [get_pins u_fifo.u_read_state_sync.stage1*/D]

# A FIFO word is read only once the synchronised write pointer covers it, at
# least two clk_dec edges after it was written, so one clk_dec period bounds it.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_fifo.memory*] -to [get_clocks clk_dec]
# The word is held for the whole read, so no hold check applies.
set_false_path -hold -from [get_cells u_fifo.memory*] -to [get_clocks clk_dec]
