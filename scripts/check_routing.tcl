# Global-route overflow and SRAM pin access of the routed gcp (openroad -exit -no_init scripts/check_routing.tcl)

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_ROUTE_DB $build_dir/route.odb]
set global_route_log [setting GCP_GRT_LOG $build_dir/global_route.log]
set congestion_markers [setting GCP_GRT_CONGESTION $build_dir/grt_congestion.rpt]
set drc_report [setting GCP_ROUTE_DRC $build_dir/route_drc.rpt]
set route_log [setting GCP_ROUTE_LOG $build_dir/route.log]
set held_reports [setting GCP_ROUTE_HELD_DRC ""]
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

proc note {message} {
    puts "     $message"
}

proc read_lines {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    return $lines
}

# Marker report in the routers' text form: a "violation type" line, then
# srcs, an optional comment and the bbox. Any other line fails the report.
proc read_markers {file} {
    set markers {}
    set number 0
    foreach line [read_lines $file] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
            lappend markers [dict create type [string trim $type] sources {} comment "" layer "" box {}]
            continue
        }
        if {![llength $markers]} {
            failure "$file:$number is not a marker: $line" "unparsed marker report line"
            continue
        }
        set marker [lindex $markers end]
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            dict set marker sources [regexp -all -inline {\S+} $sources]
        } elseif {[regexp {^\s*comment: (.*)$} $line -> comment]} {
            dict set marker comment $comment
        } elseif {[regexp {^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$} $line -> x1 y1 x2 y2 layer]} {
            dict set marker box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
            dict set marker layer $layer
        } else {
            failure "$file:$number is not a marker line: $line" "unparsed marker report line"
            continue
        }
        lset markers end $marker
    }
    foreach marker $markers {
        if {![llength [dict get $marker box]]} {
            failure "$file: marker [dict get $marker type] has no bbox" "unparsed marker report line"
        }
    }
    return $markers
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc rect_box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

open_stage $db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Global-route overflow
# The table is the global router's own summary, which only global_route
# -verbose prints. It must be the router's last word in the stage log: any
# later message of the router but the table's own trailer means the routes
# changed after it (an antenna repair, say).
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set routed_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} { lappend routed_layers [$layer getName] }
}

set row_pattern {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
set layer_overflow {}
set total_overflow ""
if {![file exists $global_route_log]} {
    failure "$global_route_log is missing"
} else {
    set lines [read_lines $global_route_log]
    set start [lindex [lsearch -all $lines {*Final congestion report:*}] end]
    if {$start eq ""} {
        failure "$global_route_log holds no final congestion report (GRT-0096 of global_route -verbose)"
    } else {
        set rules 0
        foreach line [lrange $lines [expr {$start + 2}] end] {
            if {[regexp {^-+$} [string trim $line]]} {
                if {[incr rules] == 2} { set rules done }
                continue
            }
            if {$rules eq "done" && [regexp $row_pattern $line -> name resource demand usage max_h max_v overflow] && $name eq "Total"} {
                set total_overflow $overflow
                set after [expr {$start + 3 + [dict size $layer_overflow] + 2}]
                foreach later [lrange $lines $after end] {
                    if {[regexp {\[(?:INFO|WARNING|ERROR) GRT-(\d+)\]} $later -> id] && $id ni {0014 0018 0115 0303 0704}} {
                        failure "$global_route_log: the global routes changed after the last congestion report: $later"
                        break
                    }
                }
                break
            }
            if {$rules == 1 && [regexp $row_pattern $line -> name resource demand usage max_h max_v overflow]} {
                dict set layer_overflow $name $overflow
                continue
            }
            failure "$global_route_log: unparsed congestion table line: $line"
            break
        }
        if {$total_overflow eq ""} { failure "$global_route_log: the congestion table has no Total row" }
    }
}
foreach layer [expr {$total_overflow ne "" ? $routed_layers : {}}] {
    if {![dict exists $layer_overflow $layer]} {
        failure "$global_route_log: no congestion row for $layer"
        continue
    }
    set overflow [dict get $layer_overflow $layer]
    note "global-route overflow on $layer: $overflow"
    if {$overflow} { failure "global-route overflow of $overflow on $layer" }
}
if {$total_overflow ne ""} {
    note "global-route overflow in total: $total_overflow"
    set layer_sum [tcl::mathop::+ 0 {*}[dict values $layer_overflow]]
    if {$layer_sum != $total_overflow} {
        failure "$global_route_log: layer overflows add up to $layer_sum, the Total row says $total_overflow"
    }
    if {$total_overflow} { failure "global-route overflow of $total_overflow in total" }
}

# The router writes this file only when it finds overflow, so a missing file
# is the clean case here. The stage deletes it first, or a stale one fails.
if {[file exists $congestion_markers]} {
    set markers [read_markers $congestion_markers]
    set overflow 0
    foreach marker $markers {
        if {[regexp {overflow:(-?\d+)} [dict get $marker comment] -> tile]} { incr overflow $tile }
    }
    note "congestion markers in $congestion_markers: [llength $markers], overflow $overflow"
    if {[llength $markers]} {
        failure "[llength $markers] congested global-route tiles in $congestion_markers (overflow $overflow)"
    }
} else {
    note "no $congestion_markers: the global router found no congested tile"
}

# SRAM pins
# Every signal pin of every SRAM whose net reaches another pin. Pins left
# open by the netlist (unread read data) have no net or a net of one pin.
set sram_count 9
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] != $sram_count} {
    failure "$db holds [llength $srams] SRAM instances, not $sram_count"
}
set sram_names {}
set sram_boxes {}
set pins {}
set open_pins 0
foreach inst $srams {
    dict set sram_names [$inst getName] 1
    lassign [rect_box [$inst getBBox]] x1 y1 x2 y2
    set margin [dbu 5.0]
    lappend sram_boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr open_pins
            continue
        }
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$layer getNumber] [$layer getPitch] [rect_box $rect]]
        }
        dict set pins [$iterm getName] [list $iterm $shapes]
    }
}
note "SRAM signal pins with a net: [dict size $pins] on [llength $srams] instances ($open_pins left open by the netlist)"
if {![dict size $pins]} { failure "no SRAM signal pin has a net" }

# Wiring at each pin
# A segment on the pin's layer, or a via with a cut onto it, must overlap one
# of the pin's shapes.
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set unreached {}
dict for {name entry} $pins {
    lassign $entry iterm shapes
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} {
        lappend unreached $name
        failure "SRAM pin $name: net [[$iterm getNet] getName] has no routed wire" "SRAM pin not reached"
        continue
    }
    set reached 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {!$reached && [$paths getNextPath $wire_path]} {
        while {!$reached && [$paths getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach pin_shape $shapes {
                lassign $pin_shape layer number pitch pin_box
                if {$layer in $layers && [touches $box $pin_box]} { set reached 1 }
            }
        }
    }
    if {!$reached} {
        lappend unreached $name
        failure "SRAM pin $name: no wire of net [[$iterm getNet] getName] reaches the pin" "SRAM pin not reached"
    }
}
note "SRAM pins not reached by their net's wiring: [llength $unreached]"

# Router markers at the pins
# A marker counts for a pin when it names the pin or its SRAM, or lies within
# one track of a pin shape on the pin's layer or a layer next to it.
set sram_markers 0
set marked_pins {}
set markers {}
if {![file exists $drc_report]} {
    failure "$drc_report is missing: the route stage must run detailed_route -output_drc $drc_report"
} else {
    set markers [read_markers $drc_report]
    note "detailed-router markers in $drc_report: [llength $markers]"
    # A database that the held-wire router wrote comes from its DEF splice
    # and keeps no markers. Its own rule-check reports stand for them, and
    # each must be empty.
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL" && [llength $held_reports]} {
        foreach report $held_reports {
            if {![file exists $report]} {
                failure "$report is missing: the held-wire router must write its rule-check report"
                continue
            }
            set held_markers [read_markers $report]
            note "held-wire router markers in $report: [llength $held_markers]"
            if {[llength $held_markers]} { failure "$report lists [llength $held_markers] markers left by the held-wire router" }
        }
    } elseif {$category eq "NULL"} {
        failure "$db holds no detailed-router markers: it must be written after detailed_route"
    } elseif {[$category getMarkerCount] != [llength $markers]} {
        failure "$drc_report lists [llength $markers] markers, $db holds [$category getMarkerCount]: the report is not this database's"
    }
}
foreach marker $markers {
    set box [dict get $marker box]
    set marker_layer [$tech findLayer [dict get $marker layer]]
    set hits {}
    foreach source [dict get $marker sources] {
        if {[regexp {^iterm:(.*)/([^/]+)$} $source -> inst pin] && [dict exists $sram_names $inst]} { lappend hits "$inst/$pin" }
        if {[regexp {^inst:(.*)$} $source -> inst] && [dict exists $sram_names $inst]} { lappend hits $inst }
    }
    set near 0
    foreach sram_box $sram_boxes { if {[touches $box $sram_box]} { set near 1 } }
    dict for {name entry} [expr {$near ? $pins : {}}] {
        foreach pin_shape [lindex $entry 1] {
            lassign $pin_shape layer number pitch pin_box
            if {$marker_layer ne "NULL" && abs([$marker_layer getNumber] - $number) > 2} continue
            lassign $pin_box x1 y1 x2 y2
            if {[touches $box [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]]} {
                lappend hits $name
            }
        }
    }
    if {[llength $hits]} {
        incr sram_markers
        foreach hit [lsort -unique $hits] { dict set marked_pins $hit 1 }
        lassign $box x1 y1 x2 y2
        failure [format "%s on %s at (%.3f, %.3f) by SRAM pin %s" [dict get $marker type] [dict get $marker layer] \
            [microns $x1] [microns $y1] [lindex [lsort -unique $hits] 0]] "router marker at an SRAM pin"
    }
}
note "detailed-router markers at SRAM pins: $sram_markers, on [dict size $marked_pins] pins"

# Pin access
# The router's own count of macro pins without an access point, from the
# last pin-access pass: detailed routing prints one when it redoes pin
# access, else the one of the global-route stage stands. Its warnings that
# name an SRAM pin fail in either log.
if {![file exists $route_log]} {
    failure "$route_log is missing: the route stage must keep the detailed router's log"
} elseif {![llength [lsearch -all [read_lines $route_log] {*Complete detail routing*}]]} {
    failure "$route_log does not show detailed routing complete (DRT-0198)"
}
set no_access ""
foreach log [list $route_log $global_route_log] {
    if {![file exists $log]} continue
    set lines [read_lines $log]
    if {$no_access eq ""} {
        foreach line $lines { regexp {^#macroNoAp\s*=\s*(\d+)} $line -> no_access }
        if {$no_access ne ""} { note "macro pins without an access point: $no_access (from $log)" }
    }
    foreach line [lsearch -all -inline $lines {*No access point*}] {
        foreach name [dict keys $sram_names] {
            if {[string first "$name/" $line] >= 0} { failure "$log: $line" "SRAM pin without an access point" }
        }
    }
}
if {$no_access eq ""} {
    failure "neither $route_log nor $global_route_log holds a pin-access summary (#macroNoAp)"
} elseif {$no_access} {
    failure "the detailed router found no access point for $no_access macro pins"
}

summary "routing check"
