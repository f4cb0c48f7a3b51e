# gcp scan shift mode

# Clocks
# The tester shifts both clocks from one 20 MHz source, so paths between them,
# the chain's step from core_clk to ring_clk registers among them, are timed
# as synchronous.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_mode and scan_en high. scan_mode also hands both resets
# straight to the registers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains (east)
set_input_delay {*}$core -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
# Chain 3 ends on the ring_clk registers, so its output counts from ring_clk.
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]

# Functional ports on core_clk
set core_inputs [get_ports {ret_valid ret_data[*] out_ready desc_valid desc_data[*] fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast}]
set core_outputs [get_ports {ret_ready out_valid out_data[*] desc_ready fill_tready}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Register ring (east)
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Functional paths between the clocks
# In shift every register takes its scan input, so a ring_clk register's
# output never reaches the D input of a core_clk register, and the chains
# never step from ring_clk to core_clk (the ring_clk registers close chain 3).
# Hold on those paths is therefore not checked in this mode. Setup stays, and
# the step from core_clk to ring_clk through the lockup latch keeps both.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets assert asynchronously and reach the registers directly in this
# mode, so their delay is bounded to the functional core_clk period, 12.8 ns,
# and removal is not checked.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
