# Setup slack of the C3 read from each terrain bank at ss, at one stage of a
# build (openroad -exit -no_init scripts/c3_report.tcl)
#
# GCP_C3_DB      the stage's database
# GCP_C3_SPEF    its extraction at ss; without it the database is routed
#                globally again in this session, with the global-route
#                stage's settings, and timed on global-route estimates
# GCP_C3_STAGE   the stage's name in the report line
# GCP_C3_OUT     the file that the lines are appended to
#
# The C3 read is the path from a bank's read port to the lanes' elevation
# registers (gen_lane*.u_lane.in_elev*) and to the crossbar's hold registers
# (u_xbar.gen_hold*.stored*). A bank with no such path, or a stage with no
# timing, fails the report.

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_C3_DB ""]
set spef [setting GCP_C3_SPEF ""]
set stage [setting GCP_C3_STAGE ""]
set out_file [setting GCP_C3_OUT ""]
if {$db eq "" || $stage eq "" || $out_file eq ""} { error "c3_report: GCP_C3_DB, GCP_C3_STAGE and GCP_C3_OUT must be set" }
if {![file exists $db]} { error "c3_report: $db is missing" }
open_stage $db
set ::clock_tree_built 1
read_sdc $sdc(func)
if {$spef eq ""} {
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.10
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
    set source "global-route estimates"
} else {
    if {![file exists $spef]} { error "c3_report: $spef is missing" }
    read_spef -corner ss $spef
    set source "extraction [file tail $spef]"
}

set lines {}
set worst ""
set registers [get_cells {gen_lane*.u_lane.in_elev*_reg u_xbar.gen_hold*stored*_reg}]
if {[llength $registers] == 0} { error "c3_report: no C3 register found" }
foreach bank {0 1 2 3} {
    set macro [get_cells "gen_bank\\\[$bank\\\].u_bank.u_macro"]
    if {[llength $macro] != 1} { error "c3_report: bank $bank has [llength $macro] macros" }
    set paths [find_timing_paths -from $macro -to $registers -path_delay max -scenes ss]
    if {[llength $paths] == 0} { error "c3_report: no C3 path from bank $bank" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    lappend lines [format "%-14s bank %d  C3 read %+.3f ns at ss to %s (%s)" $stage $bank $slack \
        [get_full_name [get_property $path endpoint]] $source]
}
lappend lines [format "%-14s worst   C3 read %+.3f ns at ss; block worst setup %+.3f ns" $stage $worst [sta::worst_slack -max -scene ss]]
set out [open $out_file a]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
