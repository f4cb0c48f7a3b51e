# Clock tree figures of one stage at one corner
# (GCP_CLOCK_REPORT_CORNER=tt openroad -exit -no_init scripts/clock_report.tcl)
#
# GCP_CLOCK_REPORT_DB      the stage's database
# GCP_CLOCK_REPORT_CORNER  ss, tt or ff; one corner a session, since a
#                          session with several corners mixes their latencies
# GCP_CLOCK_REPORT_SPEF    the stage's extraction at that corner; without it
#                          the stage is timed on placement estimates
# GCP_CLOCK_REPORT_OUT     the file that the lines are appended to
#
# The drivers are counted by the names that the clock stage and the tree
# builder (clkbuf_*, clkinv_*) give them.

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_CLOCK_REPORT_DB ""]
set corner [setting GCP_CLOCK_REPORT_CORNER ""]
set spef [setting GCP_CLOCK_REPORT_SPEF ""]
set out_file [setting GCP_CLOCK_REPORT_OUT ""]
if {$db eq "" || $corner eq "" || $out_file eq ""} { error "clock_report: GCP_CLOCK_REPORT_DB, _CORNER and _OUT must be set" }
if {![file exists $db]} { error "clock_report: $db is missing" }
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
if {![dict exists $libraries $corner]} { error "clock_report: corner $corner is not ss, tt or ff" }

set_thread_count $threads
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $libraries $corner].lib
foreach lib $sram_libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $db
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc(func)
if {$spef eq ""} {
    estimate_parasitics -placement
    set source "placement estimates"
} else {
    if {![file exists $spef]} { error "clock_report: $spef is missing" }
    read_spef $spef
    set source "extraction [file tail $spef]"
}

# Drivers by kind, walked from the clock ports through buffers, inverters
# and clock gates
set kinds {gate 0 port_gate 0 group 0 leaf 0 delay 0 sram_buffer 0 trunk 0}
set nets {}
foreach port {core_clk ring_clk} { lappend nets [[[ord::get_db_block] findBTerm $port] getNet] }
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set type [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match *sdlclkp* $type]} {
            set kind [expr {[string match *_rw_gate* $name] || [string match *_ro_gate* $name] ? "port_gate" : "gate"}]
            set output GCLK
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf|bufinv)} $type]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            if {[string match clkbuf_* $name] || [string match clkinv_* $name]} {
                set kind trunk
            } elseif {[string match *_group_* $name]} {
                set kind group
            } elseif {[string match *_leaf_* $name] || [string match gated_leaf_* $name]} {
                set kind leaf
            } elseif {[string match clock_pad_* $name]} {
                set kind delay
            } elseif {[string match sram_clock_* $name]} {
                set kind sram_buffer
            } else {
                set kind trunk
            }
        } else {
            continue
        }
        dict incr kinds $kind
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend nets $next }
    }
}

set lines {}
lappend lines [format "%s (%s, %s)" [file tail $db] $corner $source]
lappend lines [format "  drivers: %d clock gates and copies, %d SRAM port gates, %d group buffers, %d leaf buffers, %d delay cells, %d SRAM buffers, %d trunk buffers and inverters" \
    [dict get $kinds gate] [dict get $kinds port_gate] [dict get $kinds group] [dict get $kinds leaf] [dict get $kinds delay] [dict get $kinds sram_buffer] [dict get $kinds trunk]]

# Arrivals
foreach clock {core_clk ring_clk} {
    set gated {}
    set free {}
    set sram {}
    set worst_slew 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "clock_report: no arrival at [get_full_name $pin]" }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew }
        # Gated: the register's driver is a clock gate, or a buffer below one.
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set gated_pin [string match *sdlclkp* [get_property $driver ref_name]]
        if {!$gated_pin && [llength [set input [get_pins -quiet [get_full_name $driver]/A]]]} {
            set above [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {[llength $above] == 1 && [string match *sdlclkp* [get_property [get_cells -of_objects $above] ref_name]]} { set gated_pin 1 }
        }
        if {[string match *u_macro* [get_full_name $pin]]} {
            lappend sram $arrival
        } elseif {$gated_pin} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
    }
    set all [concat $gated $free]
    if {![llength $all]} { error "clock_report: no register of $clock" }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set line [format "  %s: %d registers, insertion delay %.3f / %.3f / %.3f ns, spread %.3f ns" $clock [llength $all] $low $mean $high [expr {$high - $low}]]
    if {[llength $gated] && [llength $free]} {
        append line [format ", gated mean %.3f against free %.3f ns" [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]]
    }
    if {[llength $sram]} {
        append line [format ", SRAM pins %+.3f to %+.3f ns from the mean" [expr {[tcl::mathfunc::min {*}$sram] - $mean}] [expr {[tcl::mathfunc::max {*}$sram] - $mean}]]
    }
    append line [format ", clock-pin slew at most %.0f ps" [expr {$worst_slew * 1000}]]
    lappend lines $line
}
set out [open $out_file a]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
