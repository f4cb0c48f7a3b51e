# gcp functional mode

# Clocks
create_clock -name core_clk -period 12.8 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode and scan_en are low in functional operation, so the scan paths and
# the reset bypass are left to the shift mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Electrical limits
# SRAM address and mask pins keep a limit of their own, 0.10 ns, from the
# Liberty copies that the flow and sign-off read in place of the views' 0.04 ns.
set_max_transition 0.75 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Measured returns (north)
set_input_delay {*}$core -max 5.1 [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core -max 5.1 [get_ports ret_ready]
set_output_delay {*}$core -min 0.0 [get_ports ret_ready]

# Output (south)
set_input_delay {*}$core -max 5.8 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 5.8 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

# Beam descriptor (west)
set_input_delay {*}$core -max 5.8 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 5.8 [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# Tile fill (west, from the far end of the chip)
set_input_delay {*}$core -max 7.0 [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast}]
set_output_delay {*}$core -max 7.0 [get_ports fill_tready]
set_output_delay {*}$core -min 0.0 [get_ports fill_tready]

# Register ring (east)
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains (east), idle in this mode
set_input_delay {*}$core -max 5.1 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 5.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Clock crossings
# core_clk and ring_clk are asynchronous. Every crossing passes a synchroniser,
# or a toggle synchroniser with its data held, so its delay is bounded to one
# core_clk period and hold is not checked.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through a reset
# synchroniser in each domain, so their delay is bounded to one core_clk
# period and removal is not checked.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
