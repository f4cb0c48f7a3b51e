# Clock insertion delay at the port registers, and each SRAM clock pin against its window, one corner a session
# (GCP_CLOCKS_CORNER=ss openroad -exit -no_init scripts/check_clocks.tcl)

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_CLOCKS_DB $build_dir/route.odb]
set corner [setting GCP_CLOCKS_CORNER ss]
set spef [setting GCP_CLOCKS_SPEF ""]
set work_dir [setting GCP_CHECKS_DIR $build_dir/checks]
set failures {}

# SRAM clock window margins
# Slack that every path into or out of an SRAM keeps over the SDC's own
# uncertainty and derates, however its clock pin moves.
set setup_margin 0.05
set hold_margin 0.05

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

# One corner
# Only this corner's Liberty is read: with both corners in one session a
# generated or divided clock can take the other corner's latency.
switch -- $corner {
    ss { set cell_lib $slow_cell_lib; set rc_corner max }
    ff { set cell_lib $fast_cell_lib; set rc_corner min }
    default {
        puts "FAIL GCP_CLOCKS_CORNER is $corner, not ss or ff"
        exit 1
    }
}
set_thread_count $threads
read_liberty $cell_lib
foreach lib $sram_libs {
    if {![file exists $lib]} { error "$lib is missing: make the run-time SRAM Liberty first" }
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc(func)

# Parasitics
# A SPEF if one is given, else extraction of a routed database with the kit's
# rules for the corner (max at ss, min at ff, as the repair stage and sign-off
# use them), else the placement estimate of a database with a tree only.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
}
if {$spef ne ""} {
    read_spef $spef
    note "parasitics from $spef"
} elseif {$routed} {
    file mkdir $work_dir
    extract_rc $rc_corner
    write_spef $work_dir/clocks_$corner.spef
    read_spef $work_dir/clocks_$corner.spef
    note "parasitics extracted from the routing ($rc_corner rules)"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    note "parasitics estimated from placement"
}

# Arrivals are read as pin properties, which crashed the timer in a session
# that had not yet timed the design, so it is timed first.
report_worst_slack -max

# Latency of a clock pin: the late arrival of its active edge, less the
# edge's time in the waveform. Pins named *_N are active on the falling edge.
proc latency {pin clock} {
    set fall [string match *_N [get_property $pin lib_pin_name]]
    set arrival [get_property $pin [expr {$fall ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
    return [expr {$arrival - [sta::time_sta_ui [$clock time [expr {$fall ? "fall" : "rise"}]]]}]
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Worst path of one kind: slack, start point and end point
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Port paths
# Data inputs and outputs only: clocks, resets and the scan ports, which are
# constant or idle in this mode, are left out.
proc data_ports {ports} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        set skip 0
        foreach pattern {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode scan_in* scan_out*} {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {!$skip} { lappend found $port }
    }
    return $found
}
set port_cells {}
foreach pin [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# SRAM clock pins, by name
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
        if {![llength [get_nets -quiet -of_objects $pin]]} {
            failure "SRAM clock pin [get_full_name $pin] has no net"
            continue
        }
        lappend sram_pins $pin
    }
}
if {[llength $sram_pins] != 18} {
    failure "[llength $sram_pins] SRAM clock pins, not 18"
}

# Clock gate that drives an SRAM clock pin alone, or nothing
proc port_gate {pin} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set cell [get_cells -of_objects $drivers]
    if {![string match *sdlclkp* [get_property $cell ref_name]]} { return "" }
    if {[llength [get_pins -of_objects $net]] != 2} { return "" }
    return [get_full_name $cell]
}

# Data pins of one SRAM port: address, write data, mask and controls
proc port_inputs {pin} {
    set port [string index [get_property $pin lib_pin_name] end]
    set found {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[regexp "^((addr|din|wmask)$port\\\[\\d+\\\]|(csb|web)$port)\$" [get_property $input lib_pin_name]]} {
            lappend found $input
        }
    }
    return $found
}

set expected {core_clk {port 1 sram 1} ring_clk {port 1 sram 0}}
dict for {clock_name wanted} $expected {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        failure "no clock $clock_name in $sdc(func)"
        continue
    }
    if {![get_property $clock is_propagated]} {
        failure "$clock_name is ideal: the database has no built tree or the SDC does not propagate it"
        continue
    }

    # Clock sinks
    # Flip-flops by the clock's register list, latches apart, SRAM clock pins
    # by name. The registers' mean arrival is the reference for every offset.
    set groups {register {} port {} latch {} sram {}}
    set names {register {} port {} latch {} sram {}}
    foreach kind {register latch} option {-edge_triggered -level_sensitive} {
        foreach pin [all_registers -clock $clock -clock_pins $option] {
            set cell [get_cells -of_objects $pin]
            if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
            set value [latency $pin $clock]
            if {$value eq ""} {
                failure "$clock_name: no arrival at [get_full_name $pin]" "clock pin without an arrival"
                continue
            }
            dict lappend groups $kind $value
            dict lappend names $kind [get_full_name $pin]
            if {$kind eq "register" && [dict exists $port_cells [get_full_name $cell]]} {
                dict lappend groups port $value
                dict lappend names port [get_full_name $pin]
            }
        }
    }
    foreach pin $sram_pins {
        if {$clock_name ni [lmap item [get_property $pin clocks] {get_property $item full_name}]} continue
        set value [latency $pin $clock]
        if {$value eq ""} {
            failure "$clock_name: no arrival at [get_full_name $pin]" "clock pin without an arrival"
            continue
        }
        dict lappend groups sram $value
        dict lappend names sram $pin
    }
    if {![llength [dict get $groups register]]} {
        failure "$clock_name reaches no register"
        continue
    }

    # Registers
    lassign [statistics [dict get $groups register]] low mean high
    note [format "%s at %s: %d registers, insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
        $clock_name $corner [llength [dict get $groups register]] $low $mean $high [expr {$high - $low}]]

    # Port registers
    # Reported only: sign-off's clocks check judges them.
    set values [dict get $groups port]
    if {![llength $values]} {
        if {[dict get $wanted port]} { failure "$clock_name: no port registers found" }
    } else {
        lassign [statistics $values] port_low port_mean port_high
        set worst 0.0
        set worst_pin ""
        foreach value $values name [dict get $names port] {
            if {abs($value - $mean) > abs($worst)} { set worst [expr {$value - $mean}]; set worst_pin $name }
        }
        note [format "%s port registers: %d, insertion delay %.3f / %.3f / %.3f ns, skew %.3f ns, furthest %+.3f ns from the register mean at %s" \
            $clock_name [llength $values] $port_low $port_mean $port_high [expr {$port_high - $port_low}] $worst $worst_pin]
    }

    # Latches
    # The scan lockup latch opens on the falling edge, so its arrival is that
    # edge's. It is reported only, because shift mode times it.
    foreach value [dict get $groups latch] name [dict get $names latch] {
        note [format "%s latch %s: insertion delay %.3f ns (falling edge), %+.3f ns from the register mean" \
            $clock_name $name $value [expr {$value - $mean}]]
    }

    # SRAM clock pins
    # Moving a pin later by d takes d from the setup slack of its reads and the
    # hold slack of its inputs (address, controls, data and mask), and gives d
    # to the other two, and the reverse for earlier. Its window runs between
    # the offsets, from the register mean, at which the first slack on each
    # side reaches its margin.
    set pins [dict get $names sram]
    if {![llength $pins]} {
        if {[dict get $wanted sram]} { failure "$clock_name: no SRAM clock pins found" }
        continue
    }
    lassign [statistics [dict get $groups sram]] sram_low sram_mean sram_high
    note [format "%s SRAM clock pins: %d, insertion delay %.3f / %.3f / %.3f ns, skew %.3f ns; margins %.3f ns setup, %.3f ns hold" \
        $clock_name [llength $pins] $sram_low $sram_mean $sram_high [expr {$sram_high - $sram_low}] $setup_margin $hold_margin]
    foreach value [dict get $groups sram] pin $pins {
        set name [get_full_name $pin]
        set offset [expr {$value - $mean}]
        set inputs [port_inputs $pin]
        if {![llength $inputs]} {
            failure "$clock_name: SRAM clock pin $name has no address or data pin on its port"
            continue
        }
        set terms [dict create \
            "read setup"  [list late  $setup_margin [worst_path -from $pin -path_delay max]] \
            "read hold"   [list early $hold_margin  [worst_path -from $pin -path_delay min]] \
            "input setup" [list early $setup_margin [worst_path -to $inputs -path_delay max]] \
            "input hold"  [list late  $hold_margin  [worst_path -to $inputs -path_delay min]]]
        if {![llength [lindex [dict get $terms "input setup"] 2]] || ![llength [lindex [dict get $terms "input hold"] 2]]} {
            failure "$clock_name: SRAM clock pin $name has no timed path into its port" "SRAM clock pin without paths"
            continue
        }
        # A port clock gate drives the pin alone, so its clock moves with the
        # pin, and its enable's checks move like the port's inputs.
        set gate [port_gate $pin]
        if {$gate ne ""} {
            set enable [get_pins $gate/GATE]
            dict set terms "gate setup" [list early $setup_margin [worst_path -to $enable -path_delay max]]
            dict set terms "gate hold" [list late $hold_margin [worst_path -to $enable -path_delay min]]
            if {![llength [lindex [dict get $terms "gate setup"] 2]] || ![llength [lindex [dict get $terms "gate hold"] 2]]} {
                failure "$clock_name: the clock gate $gate of SRAM clock pin $name has no timed enable" "SRAM clock gate without paths"
                continue
            }
        }
        set room {early {} late {}}
        foreach term [dict keys $terms] {
            lassign [dict get $terms $term] side margin path
            if {![llength $path]} continue
            lassign $path slack from to
            set partner [expr {[string match "read*" $term] ? $to : $from}]
            set headroom [expr {$slack - $margin}]
            if {[dict get $room $side] eq "" || $headroom < [lindex [dict get $room $side] 0]} {
                dict set room $side [list $headroom $term $partner $slack]
            }
        }
        lassign [dict get $room early] early early_term early_partner early_slack
        lassign [dict get $room late] late late_term late_partner late_slack
        set earliest [expr {$offset - $early}]
        set latest [expr {$offset + $late}]
        note [format "%s SRAM clock pin %s: offset %+.3f ns, window %+.3f / %+.3f ns (early edge by %s, %.3f ns at %s; late edge by %s, %.3f ns at %s)" \
            $clock_name $name $offset $earliest $latest $early_term $early_slack $early_partner $late_term $late_slack $late_partner]
        if {$early < 0} {
            failure [format "%s: SRAM clock pin %s is early at %+.3f ns, outside its window %+.3f / %+.3f ns (%s slack %.3f ns at %s)" \
                $clock_name $name $offset $earliest $latest $early_term $early_slack $early_partner] "$clock_name SRAM clock pins early"
        }
        if {$late < 0} {
            failure [format "%s: SRAM clock pin %s is late at %+.3f ns, outside its window %+.3f / %+.3f ns (%s slack %.3f ns at %s)" \
                $clock_name $name $offset $earliest $latest $late_term $late_slack $late_partner] "$clock_name SRAM clock pins late"
        }
    }
}

summary "clock check ($corner)"
