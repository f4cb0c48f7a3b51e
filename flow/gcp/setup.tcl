# Block settings for gcp, read by Yosys and OpenROAD alike

set design gcp

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Paths
set pdk_root   [setting PDK_ROOT /opt/pdk]
set flow_home  [setting FLOW_HOME /opt/orfs/flow]
set build_dir  [setting GCP_BUILD build/gcp]
set lanes      [setting GCP_LANES 4]
set threads    [setting GCP_THREADS 4]

# Standard cells
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_cell_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set fast_cell_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib

# The layout is made with the same technology and cell LEF that sign-off reads.
set tech_lef  $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set cell_lef  $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set site      unithd

set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__sdfbbn_* sky130_fd_sc_hd__sdfbbp_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_*
}
set tie_cell    sky130_fd_sc_hd__conb_1
set tap_cell    sky130_fd_sc_hd__tapvpwrvgnd_1
set port_buffer sky130_fd_sc_hd__buf_2

# SRAM macros: typical view only, with run-time copies of the Liberty and LEF
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set sram_bank    sky130_sram_2kbyte_1rw1r_32x512_8
set sram_pattern sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $sram_bank $sram_pattern]
set sram_lefs {}
set sram_kit_libs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $build_dir/lef/$master.lef
    lappend sram_kit_libs $sram_dir/lib/${master}_TT_1p8V_25C.lib
    lappend sram_libs $build_dir/lib/${master}_TT_1p8V_25C.lib
}

# SRAM address and mask pins
# The views limit them to 0.04 ns, which no cell meets at ss, and their
# tables end there. They are held instead to what a buf_8 beside the pin
# gives with room for its wire (the plan, SRAM pin transitions).
set sram_pin_slew 0.10

# Supplies
set power_net  VPWR
set ground_net VGND

# Routing
set signal_layers met1-met4
set clock_layers  met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical   met2

# Constraints by mode
set sdc(func)  constraints/gcp_func.sdc
set sdc(shift) constraints/gcp_shift.sdc

# Scan
set scan_chains 4
