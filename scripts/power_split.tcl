# Clock network classes and instance power for scripts/power_split.py

source flow/gcp/setup.tcl
source flow/common.tcl

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}
set mode [required POWER_MODE]
set out_dir [required POWER_OUT]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

proc output_net {inst} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $pins] != 1} { error "[plain $inst] has [llength $pins] outputs on the clock network" }
    return [get_nets -quiet -of_objects $pins]
}

proc input_pins {net} {
    if {$net in {"" NULL}} { return {} }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc activity {object} { lrange [get_property $object activity] 0 1 }
proc annotated {object} { expr {[lindex [get_property $object activity] 2] eq "user"} }

# Libraries, database and parasitics
set_thread_count 2
foreach lib [required POWER_LIBS] { read_liberty $lib }
read_db [required POWER_DB]
set_cmd_units -time ns -capacitance pF -resistance kOhm
switch -- $mode {
    signoff {
        # The sign-off's SPEF names its hierarchy divider in the header.
        set spef [required POWER_SPEF]
        set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
    predict {
        set estimate -placement
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                set estimate -global_routing
                break
            }
        }
        set_wire_parasitics
        estimate_parasitics $estimate
        puts "PARASITICS $estimate"
    }
    default { error "POWER_MODE is $mode, not signoff or predict" }
}
source [required POWER_SDC]

# The activity file keeps its table in the sign-off's namespace.
namespace eval ::so {}
source [required POWER_ACTIVITY]
step inputs

# Clock network
# Every input port is followed through buffers, inverters and clock gates. A
# port is a clock port once it reaches a register or macro clock pin, and
# whatever else its nets feed is listed as a stray load.
set classes [open $out_dir/clock.tsv w]
set sinks [open $out_dir/sinks.tsv w]
set strays [open $out_dir/strays.tsv w]
puts $classes "instance\tcell\tclass\troot\tgate"
puts $sinks "pin\tkind\troot\tgate\tdriver"
puts $strays "pin\tcell\troot"
set clock_ports {}
set clock_nets {}
foreach port [all_inputs] {
    set root [plain $port]
    set net [get_nets -quiet $root]
    if {$net eq ""} continue
    set queue [list [list $net "" ""]]
    set found [dict create]
    set drives_sink [dict create]
    set sink_lines {}
    set stray_lines {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net gate driver
        # The tree builder's dummy loads leave their outputs open.
        foreach pin [input_pins $net] {
            set inst [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $inst]
            set cell [get_property $inst ref_name]
            if {$lib_cell in {"" NULL}} {
                lappend stray_lines "[plain $pin]\t$cell\t$root"
            } elseif {[get_property $pin is_register_clock]} {
                lappend sink_lines "[plain $pin]\tregister\t$root\t$gate\t$driver"
                dict set drives_sink $driver 1
            } elseif {[get_property $lib_cell is_memory] && [get_property $pin is_clock]} {
                lappend sink_lines "[plain $pin]\tmacro\t$root\t$gate\t$driver"
                dict set drives_sink $driver 1
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                dict set found [plain $inst] [list $cell buffer $gate]
                lappend queue [list [output_net $inst] $gate [plain $inst]]
            } elseif {[get_property $pin is_clock]} {
                dict set found [plain $inst] [list $cell gate $gate]
                set gate_inst([plain $inst]) $inst
                lappend queue [list [output_net $inst] [plain $inst] [plain $inst]]
            } else {
                lappend stray_lines "[plain $pin]\t$cell\t$root"
            }
        }
    }
    if {![llength $sink_lines]} continue
    lappend clock_ports $port
    foreach item $queue { lappend clock_nets [list [lindex $item 0] $root [lindex $item 1]] }

    # Delay cells are told by type, local drivers by their loads.
    dict for {name entry} $found {
        lassign $entry cell kind gate
        if {$kind eq "gate"} {
            set class clock_gate
        } elseif {$gate ne ""} {
            set class gated_buffer
        } elseif {[regexp {__(clkdlybuf.*|clkbuf_1)$} $cell]} {
            set class delay_cell
        } elseif {[dict exists $drives_sink $name]} {
            set class local_driver
        } else {
            set class trunk
        }
        puts $classes "$name\t$cell\t$class\t$root\t$gate"
    }
    foreach line $sink_lines { puts $sinks $line }
    foreach line $stray_lines { puts $strays $line }
}
close $classes
close $sinks
close $strays
step clock_network
puts "CLOCK PORTS [lmap port $clock_ports { plain $port }]"
puts "INSTANCES [llength [sta::network_leaf_instances]]"
foreach inst [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {$lib_cell ni {"" NULL} && [get_property $lib_cell is_memory]} { puts "MACRO [plain $inst] [get_property $inst ref_name]" }
}

# Stage activity
# Clock pins that the workload's activity does not name take their gate's
# GCLK activity, else the port's toggle rate times the gate's enable
# probability, with half that probability as the duty. Ungated pins take the
# clock port's activity.
if {$mode eq "predict"} {
    foreach port $clock_ports {
        if {![annotated $port]} { error "clock port [plain $port] has no activity" }
        set port_activity([plain $port]) [activity $port]
    }
    # Setting an activity drops the propagated ones, so every pin is looked
    # at before the first is set.
    set counts [dict create named 0 gclk 0 enable 0 propagated 0 port 0]
    set settings {}
    foreach item $clock_nets {
        lassign $item net root gate
        if {$net in {"" NULL}} continue
        if {$gate eq ""} {
            set how port
            set value $port_activity($root)
        } elseif {[annotated [$gate_inst($gate) find_pin GCLK]]} {
            set how gclk
            set value [activity [$gate_inst($gate) find_pin GCLK]]
        } else {
            # A gate that the activity's netlist lacks takes the probability
            # that the timer propagates to its enable from the named pins.
            set how [expr {[annotated [$gate_inst($gate) find_pin GATE]] ? "enable" : "propagated"}]
            set probability [lindex [activity [$gate_inst($gate) find_pin GATE]] 1]
            if {![string is double -strict $probability]} { error "clock gate $gate has no activity on GCLK or GATE" }
            set value [list [expr {[lindex $port_activity($root) 0] * $probability}] [expr {0.5 * $probability}]]
        }
        # Below a gate that the activity's netlist lacks, a named pin (an SRAM
        # clock pin that was ungated there) takes the gate's activity too.
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[annotated $pin] && $how ne "propagated"} {
                dict incr counts named
            } else {
                lappend settings $pin $value
                dict incr counts $how
            }
        }
    }
    foreach {pin value} $settings { sta::set_power_pin_activity $pin {*}$value }
    puts "CLOCK PIN ACTIVITY $counts"

    set unannotated 0
    set table [open $out_dir/instances.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
    puts "DESIGN POWER [sta::design_power [sta::cmd_scene]]"
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin liberty_port] eq "NULL"} continue
        if {![annotated $pin]} { incr unannotated }
    }
    puts "UNANNOTATED PINS $unannotated"
}

# Register clock pins
# Every other pin of every flip-flop and latch is set to zero toggles, at its
# own static probability, so what internal power is left is due to the clock.
set registers {}
foreach inst [all_registers -cells] {
    if {![get_property [get_lib_cells -of_objects $inst] is_memory]} { lappend registers $inst }
}
step registers
foreach inst $registers { set before([plain $inst]) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0] }

# Setting an activity drops the propagated ones, so every probability is read
# before the first is set.
set zeroed {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
        lappend zeroed $pin [lindex [activity $pin] 1]
    }
}
foreach {pin probability} $zeroed { sta::set_power_pin_activity $pin 0 $probability }
step zeroed
set table [open $out_dir/registers.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_internal_w"
foreach inst $registers {
    set clock_internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table [join [list [plain $inst] [get_property $inst ref_name] $before([plain $inst]) $clock_internal] \t]
}
close $table
step register_clock_pins
puts "REGISTERS [llength $registers]"
puts "POWER SPLIT DONE"
