# Last repairs of gcp on the routed database, with extracted parasitics

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/reroute.tcl

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
step start

# Extracted parasitics
# The kit's rules at max for ss and min for ff, as the hand-off views use
# them. They read the worst setup slack within 1 ps of sign-off's (run 08).
foreach {corner rules} {ss max ff min} {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/fix_$corner.spef
}
read_spef -corner ss $build_dir/fix_ss.spef
read_spef -corner ff $build_dir/fix_ff.spef
report_stage_timing fix_before $build_dir
step extract_parasitics

# Port registers
# A register that takes a port's data or drives a port must sit within 0.5 ns
# of the mean clock arrival of all such registers. One that is more than
# 0.35 ns early at ss gets a clkbuf_1 in front of its own clock pin (about
# 0.24 ns at ss). The margin covers sign-off's reading of the early
# registers, about 0.1 ns earlier than this extraction's (run 08).
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk ring_clk scan_en scan_mode} && ![string match scan_in* [get_name $port]]} {
        lappend inputs $port
    }
}
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    lappend port_clock_pins [get_pins [string range $name 0 end-2]/CLK]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} { lappend port_clock_pins $pin }
}
foreach clock {core_clk ring_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set clock_of([get_full_name $pin]) $clock
    }
}
set arrivals {}
foreach pin $port_clock_pins {
    set name [get_full_name $pin]
    if {![info exists clock_of($name)]} continue
    dict set arrivals $clock_of($name) $name [get_property $pin arrival_max_rise]
}
set padded 0
dict for {clock registers} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    puts [format "port registers of %s: %d, mean arrival %.3f ns at ss" $clock [dict size $registers] $mean]
    dict for {name arrival} $registers {
        if {$mean - $arrival <= 0.35} continue
        incr padded
        puts [format "port register %s %.3f ns early: padded" $name [expr {$mean - $arrival}]]
        insert_buffer -load_pins [get_pins $name] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -buffer_name port_clock_pad_$padded -net_name port_clock_pad_net_$padded
    }
}
puts "port registers padded: $padded"
step port_registers

# Design and timing repair
# Sizing only: a buffer or a moved connection makes a net that the extracted
# parasitics do not hold, and the resizer then sees it without wire (EST-0027).
# In run 10 repair_design so sized a clkbuf_1 for a 0.18 pF wire (-1.70 ns
# at ss once extracted). Drivers of pins over 90% of the slew limit at ss
# take the next drive strength of their own function, at most four rounds;
# clock tree drivers stay as the tree built them. Setup is repaired by sizing
# alone.
proc slew_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes ss
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "slew report: unparsed line: $line"
        }
    }
    return $pins
}
proc stronger_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> function drive]} { return "" }
    foreach next {1 2 4 6 8 12 16} {
        if {$next <= $drive} continue
        set cell [get_lib_cells -quiet */${function}_$next]
        if {[llength $cell] > 0 && ![get_property [lindex $cell 0] dont_use]} { return [get_name [lindex $cell 0]] }
    }
    return ""
}
unset_case_analysis [get_ports scan_en]
set_max_transition [expr {0.9 * 0.75}] [current_design]
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {[llength $net] == 0} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    puts "slew round $round: [dict size $drivers] drivers"
    if {[dict size $drivers] == 0} break
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_driver 1 }
        }
        if {$clock_driver} { puts "slew: $name drives a clock net, left to the clock tree"; continue }
        set master [stronger_master [[$inst getMaster] getName]]
        if {$master eq ""} { puts "slew: no stronger cell for $name"; continue }
        puts "slew: $name [[$inst getMaster] getName] -> $master"
        replace_cell $name $master
        incr upsized
    }
}
set_max_transition 0.75 [current_design]
puts "slew drivers upsized: $upsized"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [setting GCP_FIX_SETUP_MARGIN 0.03] -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_stage_timing fix_sized $build_dir
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min -scene ff] < 0} {
    repair_timing -hold -hold_margin [setting GCP_FIX_HOLD_MARGIN 0.05] -max_buffer_percent 1
}
set_case_analysis 0 [get_ports scan_en]
step repair

# Legalisation
# Only new and resized cells move. The rest stay locked, so that their
# wires survive.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y
        lassign [$inst getLocation] nx ny
        if {$master eq [[$inst getMaster] getName] && $nx == $x && $ny == $y} continue
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
    }
}
puts "fix cells: [llength $changed] new or resized, $moved moved or resized in all, [dict size $touched] nets routed again"
step legalisation

# Routing of the changed nets
foreach net [dict keys $touched] {
    set found [$block findNet $net]
    if {[$found getWire] ne "NULL"} { odb::dbWire_destroy [$found getWire] }
}
pin_access
global_route -end_incremental -congestion_report_file $build_dir/fix_grt_congestion.rpt
step global_route

detailed_route_with_retries [list -output_drc $build_dir/fix_route_drc.rpt -verbose 1] \
    [setting GCP_FIX_LOG $build_dir/fix.log]
antenna_rounds [list -output_drc $build_dir/fix_route_drc.rpt -verbose 1] $build_dir/fix_antennas.rpt
step detailed_route

write_db $build_dir/fix.odb

# The routed result read again with its own extraction, as before the repair.
# It comes after the database is written, because extract_parasitics drops
# the router's patches (1,561 met3 minimum-area markers at sign-off in the
# first pass of run 11, which extracted before writing).
foreach {corner rules} {ss max ff min} {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/fix_after_$corner.spef
}
read_spef -corner ss $build_dir/fix_after_ss.spef
read_spef -corner ff $build_dir/fix_after_ff.spef
report_stage_timing fix_after $build_dir
step extract_after
