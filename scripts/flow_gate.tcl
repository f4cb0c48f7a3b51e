# Flow gate on the placed gcp (openroad -exit -no_init scripts/flow_gate.tcl)
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or overlapping macro, or an unconnected supply pin, in one mode
# (GCP_GATE_MODE, func or shift).

source flow/gcp/setup.tcl
source flow/common.tcl

set mode [setting GCP_GATE_MODE func]
set db [setting GCP_GATE_DB $build_dir/place.odb]
set sdc_file [setting GCP_GATE_SDC $sdc($mode)]
set failures {}

# Each kind of failure prints its first three cases and a count.
proc failure {message {kind ""}} {
    if {$kind eq ""} { set kind $message }
    dict incr ::failures $kind
    if {[dict get $::failures $kind] <= 3} { puts "FAIL $message" }
}

proc summary {name} {
    set total 0
    dict for {kind count} $::failures {
        incr total $count
        if {$count > 3} { puts "FAIL ... [expr {$count - 3}] more like the above ($kind)" }
    }
    if {$total} {
        puts "$name: $total failures"
        exit 1
    }
    puts "$name: passed"
}

open_stage $db
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query of the SDC is watched while it is read. Each pattern of
# a query must find something, so one mistyped name in a list is caught too.
proc watched_query {query args} {
    set flags {}
    set patterns {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter -hsc}} {
            lappend flags $word [lindex $args [incr i]]
            if {$word eq "-of_objects"} { set of_objects 1 }
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    set found [::gate_$query {*}$args]
    if {"-quiet" in $flags} { return $found }
    if {$of_objects || ![llength $patterns]} {
        if {![llength $found]} { failure "$::sdc_file: $query $args matches nothing" }
        return $found
    }
    foreach pattern $patterns {
        if {![llength [::gate_$query {*}$flags -quiet $pattern]]} {
            failure "$::sdc_file: $query $pattern matches nothing" "query matches nothing"
        }
    }
    return $found
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::gate_$query
    proc ::$query {args} "watched_query $query {*}\$args"
}
if {[catch {read_sdc $sdc_file} message]} {
    failure "$sdc_file does not read: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::gate_$query ::$query
}

# Unconstrained endpoints and unclocked registers
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set objects [lrange $problem 1 end]
    failure "$mode: [lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        failure "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failure "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        failure "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetric_x [$master getSymmetryX]
    set symmetric_y [$master getSymmetryY]
    set legal [expr {$orient eq "R0" || ($orient eq "MX" && $symmetric_x) || ($orient eq "MY" && $symmetric_y) || ($orient eq "R180" && $symmetric_x && $symmetric_y)}]
    if {!$legal} {
        failure "macro $name has orientation $orient, which its master does not allow"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            failure "macros [$first getName] and [$second getName] overlap"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set a [$inst getBBox]
    foreach macro $macros {
        set b [$macro getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            failure "cell [$inst getName] overlaps macro [$macro getName]" "cell overlaps macro"
        }
    }
}
if {[catch {check_placement} message]} {
    failure "check_placement: $message"
}

# Supplies
# Every supply pin of every instance, macros and taps included, is on a
# supply net of its own kind, and each supply net is one connected grid
# with block pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" "supply pin off its net"
        }
    }
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        failure "check_power_grid $net: $message"
    }
}

summary "flow gate ($mode)"
