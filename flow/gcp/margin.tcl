# Margin for the metal-only revision: base cells on revision 1's paths sized with its patch wired in

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/gcp/spare_wiring.tcl
package require json

set margin_dir [setting GCP_MARGIN_DIR $build_dir/margin]
open_stage $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $margin_dir/patch.json]
set patch [json::json2dict [read $channel]]
close $channel

set base_masters {}
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [$inst getMaster]
}
estimate_parasitics -global_routing
report_stage_timing margin_before $margin_dir
step start

# Change points
# Each one's old driver in the base, and the spare that takes it over once
# the patch is wired: the worst setup slack at ss through either, on global
# routes.
proc worst_through {pin} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1 -scenes ss]
    if {[llength $paths] == 0} { return [list "" ""] }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
set points {}
foreach endpoint [dict get $patch endpoints] {
    if {[dict exists $endpoint port] || ![dict exists $endpoint reason]} continue
    set point [regsub {^load of } [dict get $endpoint reason] ""]
    if {[dict exists $points $point]} continue
    set old [[[$block findInst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]] getNet]
    if {$old eq "NULL" || [driver_pin $old] eq ""} continue
    dict set points $point [list [dict get $endpoint net] [worst_through [driver_pin $old]] [driver_pin $old]]
}

# Patch wired
set margin [setting GCP_STEPPING_MARGIN 0.35]
global_route -start_incremental
set free [spare_inventory {}]
lassign [wire_patch $patch free $margin_dir/spares.rpt] assigned touched
estimate_parasitics -placement
lassign [buffer_patch $assigned free $margin_dir/spares.rpt 1] buffers
estimate_parasitics -placement
strengthen_patch assigned free $margin_dir/spares.rpt $margin
dict for {cell spare} $buffers { dict set assigned buffer_$cell $spare }
lassign [fix_patch_loads $assigned free $margin_dir/spares.rpt 1] load_nets load_resized
puts "margin: [llength $load_resized] base drivers of patch-loaded nets resized, [llength $::spare_load_buffers] spare buffers on them"
global_route -end_incremental
estimate_parasitics -global_routing
set spares [lsort -unique [concat [dict values $assigned] $::spare_load_buffers]]
step wiring

proc patch_pins {cells} {
    set pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc patch_slack {} {
    set paths [find_timing_paths -through [patch_pins $::spares] -path_delay max -group_path_count 1 -scenes ss]
    return [get_property [lindex $paths 0] slack]
}
proc ns {value} {
    return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}
proc point_table {file title {through patch}} {
    set out [open $file a]
    puts $out "# $title: change point, slack through the base's old driver at the start, through the $through driver now, difference (ns at ss, global routes)"
    dict for {point entry} $::points {
        lassign $entry net base old_pin
        lassign $base base_slack
        set pin [expr {$through eq "patch" ? [driver_pin [spare_net $net]] : $old_pin}]
        lassign [worst_through $pin] slack endpoint
        set difference [expr {$base_slack eq "" || $slack eq "" ? "-" : [format %.3f [expr {$base_slack - $slack}]]}]
        puts $out [format "%-24s %7s %7s %7s  %s" $point [ns $base_slack] [ns $slack] $difference $endpoint]
    }
    close $out
}
file delete $margin_dir/margin.rpt
point_table $margin_dir/margin.rpt "patch wired, before sizing"
puts [format "margin: worst slack through the wired patch %.3f ns at ss" [patch_slack]]
tee -file $margin_dir/patch_paths.rpt -quiet [list report_checks -through [patch_pins $spares] -path_delay max \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 -scenes ss]

# Sizing
# While a path through the wired patch has less than the margin, at most four
# rounds, setup repair resizes the base's combinational cells on the worst
# such paths, with every other cell held and no buffer added. The spares keep
# their masters, since a metal-only revision cannot change them.
proc path_cells {margin} {
    set found {}
    set paths [find_timing_paths -through [patch_pins $::spares] -path_delay max -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack -scenes ss]
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst eq "NULL" || [string match {spare_*} [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [regexp {__(s?df|s?dl|dlx|clkbuf|clkinv|conb)} [$master getName]]} continue
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
            }
            if {!$clocked} { dict set found [$inst getName] $inst }
        }
    }
    return [dict values $found]
}
# Repair reads placement estimates, since the resizer keeps no state for
# global-route parasitics outside the incremental router (EST-0104). Its
# margin is raised by what placement estimates read better than global
# routes on the worst path through the patch.
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set slack [patch_slack]
    if {$slack >= $margin} break
    set free_cells [path_cells $margin]
    estimate_parasitics -placement
    set offset [expr {max(0.0, [patch_slack] - $slack)}]
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $free_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    puts [format "margin round %d: %.3f ns through the patch, %d base cells free, placement estimates %.3f ns better" \
        $round $slack [llength $free_cells] $offset]
    if {[catch {repair_timing -setup -setup_margin [expr {$margin + $offset}] -skip_pin_swap -skip_gate_cloning \
            -skip_buffering -skip_buffer_removal} message]} {
        puts "margin round $round: setup repair stopped: $message"
    }
    foreach inst $held { $inst setDoNotTouch 0 }
}
estimate_parasitics -global_routing
point_table $margin_dir/margin.rpt "patch wired, after sizing"
puts [format "margin: worst slack through the wired patch %.3f ns at ss after sizing" [patch_slack]]
tee -file $margin_dir/patch_paths_sized.rpt -quiet [list report_checks -through [patch_pins $spares] -path_delay max \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 -scenes ss]
step sizing

# Patch taken out
# The resized cells keep their new masters and are legalised, and the nets
# of the patch and of every moved cell are routed again.
# The resizer changed the cells outside the incremental router, so each
# resized cell is swapped back and forth inside it, which marks its nets for
# routing again.
global_route -start_incremental
spare_undo_all
set resized {}
foreach inst [$block getInsts] {
    set base [dict get $base_masters [$inst getName]]
    set master [$inst getMaster]
    if {$base eq $master} continue
    lappend resized "[$inst getName] [$base getName] [$master getName]"
    $inst swapMaster $base
    $inst swapMaster $master
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $margin_dir/congestion.rpt
global_connect
set out [open $margin_dir/margin.rpt a]
puts $out "# base cells resized for the patch's paths: [llength $resized]"
foreach line $resized { puts $out "  $line" }
close $out
puts "margin: [llength $resized] base cells resized"
step unwired

estimate_parasitics -global_routing
point_table $margin_dir/margin.rpt "base after sizing" base
report_stage_timing margin $build_dir
write_db $build_dir/margin.odb
