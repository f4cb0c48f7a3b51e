# Full routing of a repair round's database, where the held-wire router failed

source flow/gcp/setup.tcl
source flow/common.tcl

set round_dir [setting GCP_FIX_DIR $build_dir/fix/round1]
open_stage $round_dir/patched.odb
set block [ord::get_db_block]
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers

pin_access
global_route -verbose -congestion_report_file $round_dir/grt_congestion.rpt
step global_route

# A pin without an access point (DRT-1231) can stop the router on a net that
# the round did not touch. That net loses its wires too and the router runs
# again, at most five times.
set route_args [list -output_drc $round_dir/route_drc.rpt -verbose 1]
set log [setting GCP_FIX_ROUTE_LOG $round_dir/route_full.log]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -50 $log] -> pin]} {
        error "detailed route: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "DRT-1231 on $pin: [$net getName] is routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
}
step detailed_route

set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas -report_file $round_dir/antennas.rpt] > 0} { error "antenna violations left, see $round_dir/antennas.rpt" }
global_connect
step antennas

write_db $round_dir/routed.odb
