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
# The same margins as at global routing. scan_en is free for slew and hold,
# so that the shift paths are repaired too, and held for setup.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [setting GCP_FIX_SETUP_MARGIN 0.03] -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [setting GCP_FIX_HOLD_MARGIN 0.05] -max_buffer_percent 1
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
