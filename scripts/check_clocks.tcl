# Clock insertion delay and skew at the port registers and SRAM clock pins of gcp, one corner a session
# (GCP_CLOCKS_CORNER=ss openroad -exit -no_init scripts/check_clocks.tcl)

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_CLOCKS_DB $build_dir/route.odb]
set corner [setting GCP_CLOCKS_CORNER ss]
set spef [setting GCP_CLOCKS_SPEF ""]
set work_dir [setting GCP_CHECKS_DIR $build_dir/checks]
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

# One corner
# Only this corner's Liberty is read: with both corners in one session a
# generated or divided clock can take the other corner's latency.
switch -- $corner {
    ss { set cell_lib $slow_cell_lib }
    ff { set cell_lib $fast_cell_lib }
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
# A SPEF if one is given, else extraction of a routed database with the
# platform's rules, else the placement estimate of a database with a tree only.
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
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_home/platforms/sky130hd/rcx_patterns.rules
    write_spef $work_dir/clocks_$corner.spef
    read_spef $work_dir/clocks_$corner.spef
    note "parasitics extracted from the routing"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    note "parasitics estimated from placement"
}

# Arrivals are read as pin properties, which crashed the timer in a session
# that had not yet timed the design, so it is timed first.
report_worst_slack -max

# Limits
# Sign-off keeps the registers on port paths within 2% of the period or 300 ps
# of the clock's mean arrival, and macros within 3% or 500 ps. We hold each
# group to the smaller of its two figures, so the check passes under either
# reading of "or".
proc band {period percent floor} {
    expr {min($period * $percent / 100.0, $floor)}
}

# Latency of a clock pin: the late arrival of its active edge, less the
# edge's time in the waveform. Pins named *_N are active on the falling edge.
proc latency {pin clock} {
    set fall [string match *_N [get_property $pin lib_pin_name]]
    set arrival [get_property $pin [expr {$fall ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
    return [expr {$arrival - [$clock time [expr {$fall ? "fall" : "rise"}]]}]
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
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

# Clock sinks
# Registers by the clock's own register list, SRAM clock pins by name.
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
    set period [get_property $clock period]
    set limits [dict create port [band $period 2.0 0.300] sram [band $period 3.0 0.500]]

    set groups {all {} port {} sram {}}
    set names {all {} port {} sram {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
        set value [latency $pin $clock]
        if {$value eq ""} {
            failure "$clock_name: no arrival at [get_full_name $pin]" "clock pin without an arrival"
            continue
        }
        dict lappend groups all $value
        dict lappend names all [get_full_name $pin]
        if {[dict exists $port_cells [get_full_name $cell]]} {
            dict lappend groups port $value
            dict lappend names port [get_full_name $pin]
        }
    }
    foreach pin $sram_pins {
        if {$clock_name ni [lmap item [get_property $pin clocks] {get_property $item full_name}]} continue
        set value [latency $pin $clock]
        if {$value eq ""} {
            failure "$clock_name: no arrival at [get_full_name $pin]" "clock pin without an arrival"
            continue
        }
        dict lappend groups all $value
        dict lappend names all [get_full_name $pin]
        dict lappend groups sram $value
        dict lappend names sram [get_full_name $pin]
    }
    if {![llength [dict get $groups all]]} {
        failure "$clock_name reaches no register"
        continue
    }

    # Insertion delay and skew
    # Each group is measured against the mean of every sink of the clock,
    # which is where the port budgets count from.
    lassign [statistics [dict get $groups all]] low mean high
    note [format "%s at %s: %d sinks, insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
        $clock_name $corner [llength [dict get $groups all]] $low $mean $high [expr {$high - $low}]]
    foreach group {port sram} title {"port registers" "SRAM clock pins"} {
        set values [dict get $groups $group]
        if {![llength $values]} {
            if {[dict get $wanted $group]} { failure "$clock_name: no $title found" }
            continue
        }
        lassign [statistics $values] group_low group_mean group_high
        set limit [dict get $limits $group]
        set worst 0.0
        set worst_pin ""
        foreach value $values name [dict get $names $group] {
            set off [expr {abs($value - $mean)}]
            if {$off > $worst} { set worst $off; set worst_pin $name }
            # Port registers are reported only: the sign-off clocks check
            # judges them. The SRAM clock pins are this check's own target.
            if {$group eq "sram" && $off > $limit} {
                failure [format "%s: %s %s is %.3f ns from the mean arrival %.3f ns (limit %.3f ns)" \
                    $clock_name $title $name [expr {$value - $mean}] $mean $limit] "$clock_name $title off the mean"
            }
        }
        note [format "%s %s: %d, insertion delay %.3f / %.3f / %.3f ns, skew %.3f ns, worst %.3f ns from the mean at %s (limit %.3f ns)" \
            $clock_name $title [llength $values] $group_low $group_mean $group_high [expr {$group_high - $group_low}] \
            $worst $worst_pin $limit]
    }
}

summary "clock check ($corner)"
