# Detailed routing of gcp on met1 to met4, with antenna repair between passes

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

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
