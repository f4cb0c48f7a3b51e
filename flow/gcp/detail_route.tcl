# Detailed routing of gcp on met1 to met4, with antenna repair between passes

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/margin.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Decap
# Decap cells go where the static analysis of the grid finds the most drop,
# before the router, so that plain fill takes only what is left after it.
# The target is ten times the logic's switched capacitance per cycle (the
# plan, Power grid). The cells' figures are their gate areas times the thin
# oxide's 8.3 fF/um2.
set_pdnsim_net_voltage -net $power_net -voltage 1.6
analyze_power_grid -net $power_net -source_type STRAPS
insert_decap -target_cap [setting GCP_DECAP_PF 960] -cells {
    sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 sky130_fd_sc_hd__decap_6 0.023
    sky130_fd_sc_hd__decap_4 0.012 sky130_fd_sc_hd__decap_3 0.007
}
global_connect
step insert_decap

set route_args [list -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args
step detailed_route

# Antennas left after routing get diodes and the touched nets are routed
# again, at most three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
    step "antenna round $rounds"
}
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect

set ::clock_tree_built 1
read_sdc $sdc(func)
write_db $build_dir/route.odb
