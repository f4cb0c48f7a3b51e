# One round of the last repairs on the routed database, with its own extraction

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/reroute.tcl
source flow/gcp/spare_wiring.tcl
source flow/gcp/macro_buffers.tcl

set round [setting GCP_FIX_ROUND 1]
set round_dir [setting GCP_FIX_DIR $build_dir/fix/round$round]
file mkdir $round_dir
open_stage [setting GCP_FIX_DB $build_dir/route.odb]
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# The incremental global route starts before any edit. Full routing works
# from it, and the resizer's moves call into it even when the held-wire
# router routes: on a database that the held-wire router wrote, setup repair
# without it stopped with a segmentation fault (run 13's patch).
set router [setting GCP_FIX_ROUTER held]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
step start

# Extracted parasitics
# From a session of their own (flow/gcp/extract.tcl), since this one writes
# the patched database.
read_spef -corner ss $round_dir/extract_ss.spef
read_spef -corner ff $round_dir/extract_ff.spef
report_stage_timing fix_round${round}_before $round_dir
step extract_parasitics

# Port registers
# A register that takes a port's data or drives a port must sit within 0.5 ns
# of its clock's mean arrival over all registers. The figure is read as
# sign-off reads it: the mean over every edge-triggered register but the
# SRAMs, and each arrival midway between the early and late derates (the
# late arrival over 1.05). Run 15's rounds took the mean over the port
# registers alone, which are early as a group, and so read the early ones
# 0.14 ns later than sign-off did (0.31 against 0.45 ns). A register more
# than 0.35 ns early gets clkbuf_1 cells in series in front of its clock pin,
# about 0.13 ns each at ss, enough to bring it to 0.2 ns. The 0.35 ns leaves
# 0.05 ns of the 0.40 ns goal for revision 1, extraction and the pads'
# routing.
set late_derate 1.05
set pad_threshold 0.35
set pad_target 0.20
set pad_delay 0.13
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk ring_clk scan_en scan_mode}} { lappend inputs $port }
}
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)/(D|SCD)$} $name -> register]} continue
    lappend port_clock_pins [get_pins $register/CLK]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} { lappend port_clock_pins $pin }
}
foreach clock {core_clk ring_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set clock_of($name) $clock
        if {[string match *u_macro* $name]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise] / $late_derate}]
        incr count
    }
    set mean($clock) [expr {$sum / $count}]
}
set arrivals {}
foreach pin $port_clock_pins {
    set name [get_full_name $pin]
    if {![info exists clock_of($name)]} continue
    dict set arrivals $clock_of($name) $name [expr {[get_property $pin arrival_max_rise] / $late_derate}]
}
# A metal-only revision keeps the clock tree (GCP_FIX_PAD=0): its rounds pad
# nothing and count a register more than 0.40 ns early, the release's goal,
# as a miss.
set pad [setting GCP_FIX_PAD 1]
if {!$pad} { set pad_threshold 0.40 }
set padded 0
set early 0
set late 0
set unpadded {}
set window 0.0
dict for {clock registers} $arrivals {
    puts [format "port registers of %s: %d, mean arrival of its registers %.3f ns at ss" $clock [dict size $registers] $mean($clock)]
    dict for {name arrival} $registers {
        set offset [expr {$mean($clock) - $arrival}]
        set window [expr {max($window, abs($offset))}]

        # A pad that the legaliser put tens of microns from its register
        # adds up to 0.45 ns on its wire, so its register can end up late
        # (run 20: queue_read_pointer[1] 0.50 ns after the mean behind two
        # pads). A late register loses the pad in front of its clock pin.
        if {$offset < -$pad_threshold} {
            incr late
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set pad_net [$iterm getNet]
            set driver NULL
            foreach other [$pad_net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {!$pad || $driver eq "NULL" || ![string match port_clock_pad_* [$driver getName]]} {
                puts [format "port register %s %.3f ns late: no pad to take out" $name [expr {-$offset}]]
                continue
            }
            set feed [[$driver findITerm A] getNet]
            puts [format "port register %s %.3f ns late: pad %s taken out" $name [expr {-$offset}] [$driver getName]]
            $iterm disconnect
            $iterm connect $feed
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $pad_net
            dict set unpadded [$feed getName] 1
            continue
        }
        if {$offset <= $pad_threshold} continue
        incr early
        if {!$pad} {
            puts [format "port register %s %.3f ns early: not padded" $name $offset]
            continue
        }
        set pads [expr {min(3, int(ceil(($offset - $pad_target) / $pad_delay)))}]
        puts [format "port register %s %.3f ns early: padded with %d clkbuf_1" $name $offset $pads]
        set load [get_pins $name]
        # insert_buffer appends a number to the name that it is given, so
        # the next pad takes the input of the instance that it returns. Up
        # to run 17 the rounds looked for the name as given, found no such
        # pin, and inserted one pad of two or three (and the later rounds
        # padded the registers still early again).
        for {set count 0} {$count < $pads} {incr count} {
            incr padded
            set buffer [insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
                -buffer_name port_clock_pad_${round}_$padded -net_name port_clock_pad_net_${round}_$padded]
            if {$buffer eq ""} { error "port register $name: pad $padded was not inserted" }
            set load [get_pins [get_full_name $buffer]/A]
        }
    }
}
# Pad slew
# The clock-pin slew target is 150 ps at tt, and a clkbuf_1 pad on a long
# wire read 0.264 ns at ss where sign-off read 156 ps at tt (run 20). A pad
# from an earlier round over 0.20 ns at its output becomes a clkbuf_2.
set pad_slew 0.20
set slow_pads 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match port_clock_pad_* $name] || ![dict exists $start_cells $name]} continue
    set slew [get_property [get_pins $name/X] slew_max]
    if {$slew <= $pad_slew} continue
    incr slow_pads
    if {!$pad || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_1"} {
        puts [format "pad %s: slew %.3f ns at ss, not resized" $name $slew]
        continue
    }
    puts [format "pad %s: slew %.3f ns at ss, clkbuf_1 -> clkbuf_2" $name $slew]
    replace_cell $name sky130_fd_sc_hd__clkbuf_2
}
set port_misses [expr {$early + $late + $slow_pads}]
puts [format "port-register window %.3f ns at ss" $window]
puts "port registers padded: $padded, early: $early, late: $late, pads taken out: [dict size $unpadded], slow pads: $slow_pads"
step port_registers

# Electrical violations
# Pins over 90% of the slew limit at ss are repaired. The round reports the
# pins over the limit itself, and capacitance and timing misses, so that the
# stage can tell a clean database from one that still needs work.
set slew_limit 0.75
proc slew_violators {limit} {
    set pins {}
    set_max_transition $limit [current_design]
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
proc capacitance_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "capacitance report: unparsed line: $line"
        }
    }
    return $pins
}
# SRAM address and mask pins are held to sram_pin_slew by the Liberty copy,
# and 90% of it is read here, since the SDC's limit covers the whole design.
proc sram_pin_slews {} {
    set slews {}
    foreach master $::sram_masters {
        foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $inst] {
                if {![regexp {^(addr|wmask)\d} [get_property $pin lib_pin_name]]} continue
                dict set slews [get_full_name $pin] [get_property $pin slew_max]
            }
        }
    }
    if {[dict size $slews] == 0} { error "fix: no SRAM address or mask pin found" }
    return $slews
}
unset_case_analysis [get_ports scan_en]
set over_limit [slew_violators $slew_limit]
set over_margin [slew_violators [expr {0.9 * $slew_limit}]]
set_max_transition $slew_limit [current_design]
set sram_slews [sram_pin_slews]
set sram_worst 0.0
dict for {pin slew} $sram_slews {
    set sram_worst [expr {max($sram_worst, $slew)}]
    if {$slew > $sram_pin_slew && $pin ni $over_limit} { lappend over_limit $pin }
    if {$slew > 0.9 * $sram_pin_slew && $pin ni $over_margin} { lappend over_margin $pin }
}
puts [format "SRAM address and mask pins: %d, worst slew %.3f ns at ss (limit %.2f ns)" [dict size $sram_slews] $sram_worst $sram_pin_slew]
# A clock net with a pin over 90% of the slew limit counts as a missed
# limit, since sign-off's extraction reads a long clock net slower than the
# round's own: run 17's clknet_4_12__leaf_core_clk_input_net22242 read
# 0.749 ns here and 0.751 ns in sign-off, against 0.75.
set clock_over {}
foreach pin $over_margin {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] == 0} continue
    set net_name [get_full_name $net]
    set found [$block findNet $net_name]
    if {$found ne "NULL" && [$found getSigType] eq "CLOCK" && $net_name ni $clock_over} { lappend clock_over $net_name }
}
set capacitance [capacitance_violators]
# Antennas
# Nets that the route stage's antenna rounds left over the ratio (run 17: two
# nets at 419 and 538 against 400 side area) lose their wires in an editing
# round and are routed again by the held-wire router, which adds diodes
# where they still need them.
# A gate whose own pin is over the ratio also takes drive 4 of its function,
# since drives 1 and 2 share one input stage in most of the library's
# functions (and2_1 and and2_2: 0.126 um2 at B, and2_4: 0.2475 um2). A pin
# of a register, or of a gate that has no larger input, on a signal net gets
# a buf_6 beside it (0.495 um2 at A), which then takes the long wire: run
# 17's diodes left u_bin.gen_tilt[0].level[15] at 420 against 400 on a scan
# flop's SCD pin (0.159 um2 at every drive). A clock net is only routed
# again.
proc antenna_violators {report} {
    check_antennas -report_file $report
    set nets {}
    set gates {}
    set net ""
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s*Pin:\s*(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match {*(VIOLATED)*} $line]} {
            if {$net eq "" || $pin eq ""} { error "antenna report: a violation before any net and pin in $report" }
            dict set nets $net 1
            dict set gates $pin 1
        }
    }
    close $channel
    return [list [dict keys $nets] [dict keys $gates]]
}
lassign [antenna_violators $round_dir/antennas_before.rpt] antennas antenna_gates
set_case_analysis 0 [get_ports scan_en]
set setup [sta::worst_slack -max -scene ss]
set hold [sta::worst_slack -min -scene ff]
set setup_margin [setting GCP_FIX_SETUP_MARGIN 0.03]
set status [open $round_dir/status w]
puts $status "slew over the limit: [llength $over_limit] [lrange $over_limit 0 9]"
puts $status "slew over 90%: [llength $over_margin]"
puts $status [format "SRAM address and mask pins: worst slew %.3f ns" $sram_worst]
puts $status "capacitance over the limit: [llength $capacitance] [lrange $capacitance 0 9]"
puts $status "antenna nets: [llength $antennas] $antennas"
puts $status "clock nets over 90%: [llength $clock_over] $clock_over"
puts $status [format "setup %.3f ns at ss, hold %.3f ns at ff" $setup $hold]
close $status
puts [format "fix round %d: %d slew pins over the limit, %d over 90%% (%d clock nets), %d capacitance pins, %d antenna nets, setup %.3f ns, hold %.3f ns" \
    $round [llength $over_limit] [llength $over_margin] [llength $clock_over] [llength $capacitance] [llength $antennas] $setup $hold]
proc round_result {round_dir result} {
    set out [open $round_dir/result w]
    puts $out $result
    close $out
    puts "fix round [file tail $round_dir]: $result"
}
set within [expr {[llength $over_limit] == 0 && [llength $clock_over] == 0 && [llength $capacitance] == 0 && [llength $antennas] == 0 && $setup >= 0 && $hold >= 0}]
if {[llength $over_margin] == 0 && [llength $capacitance] == 0 && [llength $antennas] == 0 && $setup >= $setup_margin && $hold >= 0 && $port_misses == 0} {
    round_result $round_dir clean
    exit 0
}
# A round edits only where a limit is missed: a pin over the slew or
# capacitance limit, a clock net over 90% of the slew limit, an antenna
# net, setup under its margin, hold under zero or a port register padded. Once it edits, it repairs every pin over 90% of the slew
# limit, so that the routing after it has room. Each edit costs a detailed
# routing of every net (GCP_FIX_ROUTER=full), which moves slews and slack
# again, and pins between 90% and 100% alone do not pay for one (run 13's
# second round: 0 pins over the limit, 39 over 90%, setup +0.278 ns).
if {[llength $over_limit] == 0 && [llength $clock_over] == 0 && [llength $capacitance] == 0 && [llength $antennas] == 0 && $setup >= $setup_margin && $hold >= 0 && $port_misses == 0} {
    round_result $round_dir within
    exit 0
}

# The last round only judges.
if {[setting GCP_FIX_LAST 0]} {
    if {$within && $port_misses == 0} {
        round_result $round_dir within
        exit 0
    }
    round_result $round_dir failed
    error "fix: limits missed after the last round: [llength $over_limit] slew pins ([lrange $over_limit 0 9]), [llength $clock_over] clock nets over 90% ($clock_over),\
        [llength $capacitance] capacitance pins ([lrange $capacitance 0 9]), [llength $antennas] antenna nets, setup $setup ns, hold $hold ns, $early port registers early, $late late, $slow_pads slow pads, $padded padded"
}
step violations

# Slew repair
# A driver whose own output pin is within the limit while a load is over it
# drives an RC-limited wire, and a stronger cell hardly helps: such a net gets
# a buf_8 halfway between the driver and the centre of the late loads, which
# then drives those loads. Any other driver takes the next drive strength of
# its function, and a repeater once none is left. Clock tree drivers stay as
# the tree built them.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set late_loads {}
foreach pin $over_margin {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] == 0} continue
    dict lappend late_loads [get_full_name $net] $pin
}
set upsized 0
set repeaters 0
dict for {net_name pins} $late_loads {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    set driver_pin [get_pins "[string map {\\ {}} $name]/[[$driver getMTerm] getName]"]
    set driver_slew [get_property $driver_pin slew_max]

    # An SRAM address or mask pin gets a buf_8 of its own beside it. Its
    # driver takes the next drive once it is such a buffer already.
    set sram_loads {}
    foreach pin $pins {
        if {[dict exists $sram_slews $pin]} { lappend sram_loads $pin }
    }
    foreach pin $sram_loads {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        set beside [expr {[llength [$net getITerms]] == 2 && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]}]
        if {$beside} {
            set master [spare_stronger_master [[$inst getMaster] getName]]
            if {$master eq ""} { puts "slew: $name drives SRAM pin $pin and has no stronger cell"; continue }
            puts "slew: $name [[$inst getMaster] getName] -> $master for SRAM pin $pin"
            replace_cell $name $master
            incr upsized
        } else {
            incr repeaters
            puts [format "slew: SRAM pin buffer %d on %s for %s, pin slew %.3f ns" $repeaters $net_name $pin [dict get $sram_slews $pin]]
            insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__buf_8 -location [beside_pin $iterm 2.0] \
                -buffer_name fix_sram_pin_${round}_$repeaters -net_name fix_sram_pin_net_${round}_$repeaters
        }
    }
    if {[llength $sram_loads] > 0} {
        set rest {}
        foreach pin $pins {
            if {$pin ni $sram_loads} { lappend rest $pin }
        }
        if {[llength $rest] == 0} continue
        set pins $rest
    }
    set loads {}
    foreach pin $pins {
        if {$pin ne [get_full_name $driver_pin]} { lappend loads $pin }
    }
    set master ""
    if {[llength $loads] == 0 || $driver_slew > 0.5 * $slew_limit} {
        set master [spare_stronger_master [[$inst getMaster] getName]]
    }
    if {$master ne ""} {
        puts "slew: $name [[$inst getMaster] getName] -> $master"
        replace_cell $name $master
        incr upsized
        continue
    }
    if {[llength $loads] == 0} { puts "slew: $name drives its own pin over the limit and has no stronger cell"; continue }
    lassign [pin_centre $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
        lassign [pin_centre [$block findITerm [string map {\\ {}} $pin]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [microns [expr {($driver_x + $sum_x / [llength $loads]) / 2}]]
    set y [microns [expr {($driver_y + $sum_y / [llength $loads]) / 2}]]
    incr repeaters
    puts [format "slew: repeater %d on %s for %d loads at (%.1f, %.1f), driver slew %.3f ns" $repeaters $net_name [llength $loads] $x $y $driver_slew]
    insert_buffer -net $net_name -load_pins [get_pins $loads] -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
        -buffer_name fix_repeater_${round}_$repeaters -net_name fix_repeater_net_${round}_$repeaters
}
puts "slew drivers upsized: $upsized, repeaters: $repeaters"

# Clock nets over 90% of the slew limit
# Run 17's two such nets each carry a bank's clock gate that the clock
# stage hung one level up the tree (its terrain bank clocks) after the tree's
# own repair, up to 580 um from the level's clkbuf_16: 0.37 pF of wire and
# 0.50 pF in all on clknet_4_12__leaf_core_clk_input_net22242, whose driver
# then reads 0.748 ns at its own pin. A stronger cell is no cure there, since
# clkbuf_16 is the library's largest. The load farthest from a buffer
# driver, diodes aside, moves to a clkbuf_8 beside that driver, fed from the
# driver's own input net, so it stays at its level of the tree and the net
# loses its longest branch. A driver that is no buffer takes the next drive
# of its function. Both nets are routed again; the rounds' timing and hold
# repair then see the arrivals that moved.
set clock_buffers 0
set clock_split {}
foreach net_name $clock_over {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { puts "clock slew: $net_name has no driver in the block"; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
        set stronger [spare_stronger_master $master]
        if {$stronger eq ""} {
            puts "clock slew: $net_name: its driver [$inst getName] ($master) is no buffer and has no stronger cell"
            continue
        }
        puts "clock slew: [$inst getName] $master -> $stronger"
        replace_cell [$inst getName] $stronger
        incr upsized
        continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    set far NULL
    set distance -1
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [pin_centre $iterm] x y
        set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$d > $distance} {
            set distance $d
            set far $iterm
        }
    }
    if {$far eq "NULL"} { puts "clock slew: $net_name has no load to move"; continue }
    incr clock_buffers
    set buffer_name fix_clock_${round}_$clock_buffers
    set new_net [odb::dbNet_create $block fix_clock_net_${round}_$clock_buffers]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $buffer_name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm X] connect $new_net
    set far_name "[[$far getInst] getName]/[[$far getMTerm] getName]"
    $far disconnect
    $far connect $new_net
    dict set clock_split [$net getName] 1
    puts [format "clock slew: %s on %s takes %s, %.0f um from the driver %s" \
        $buffer_name [[[$inst findITerm A] getNet] getName] $far_name [microns $distance] [$inst getName]]
}
puts "clock nets split: $clock_buffers"

# Setup and hold
# Setup is repaired by sizing alone, since a new net has no extracted wire in
# this round. Hold takes delay buffers with scan_en free.
set antenna_buffers 0
foreach pin_name $antenna_gates {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} { set iterm [$block findITerm $pin_name] }
    if {$iterm eq "NULL"} { error "antenna pin $pin_name is not in the database" }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set cell {}
    if {![$master isSequential] && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> function drive] && $drive < 4} {
        set cell [get_lib_cells -quiet */${function}_4]
    }
    if {[llength $cell] > 0 && ![get_property [lindex $cell 0] dont_use]} {
        puts "antenna: $name [$master getName] -> [get_name [lindex $cell 0]]"
        replace_cell $name [get_name [lindex $cell 0]]
        continue
    }
    incr antenna_buffers
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net_name [[$iterm getNet] getName]
    puts [format "antenna: buf_6 on %s for %s at (%.1f, %.1f)" $net_name $pin_name $x $y]
    insert_buffer -net $net_name -load_pins [get_pins $pin_name] -buffer_cell sky130_fd_sc_hd__buf_6 -location [list $x $y] \
        -buffer_name fix_antenna_${round}_$antenna_buffers -net_name fix_antenna_net_${round}_$antenna_buffers
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_stage_timing fix_round${round}_sized $round_dir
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
foreach net [dict keys $clock_split] {
    dict set touched $net 1
}
foreach net [dict keys $unpadded] {
    dict set touched $net 1
}
foreach net $antennas {
    set found [$block findNet $net]
    if {$found eq "NULL"} { set found [$block findNet [string map {\\ {}} $net]] }
    if {$found eq "NULL"} { error "antenna net $net is not in the database" }
    dict set touched [$found getName] 1
}
# A cell that the resizer sized and then took back keeps its master and
# place, but its nets lost their wires on the way, so such nets are found by
# the missing wire and routed too.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr unwired
}
puts "fix nets that lost their wires to a size taken back: $unwired"
puts "fix cells: [llength $changed] new or resized, $moved moved or resized in all, [dict size $touched] nets routed again ([llength $antennas] for antennas)"
step legalisation

# Patched database for the held-wire router
# Every net that touches a new, resized or moved cell loses its wires and is
# routed again. All other wires are held.
set cells_file [open $round_dir/cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y
        lassign [$inst getLocation] nx ny
        if {$master eq [[$inst getMaster] getName] && $nx == $x && $ny == $y} continue
    }
    puts $cells_file $name
}
close $cells_file
set nets_file [open $round_dir/nets.txt w]
foreach net [lsort [dict keys $touched]] {
    set found [$block findNet $net]
    if {[$found getWire] ne "NULL"} { odb::dbWire_destroy [$found getWire] }
    puts $nets_file $net
}
close $nets_file
if {[dict size $touched] == 0} {
    if {!$within} {
        round_result $round_dir failed
        error "fix: round $round found nothing to change, with [llength $over_limit] slew pins, [llength $capacitance] capacitance pins, setup $setup ns and hold $hold ns"
    }
    round_result $round_dir unchanged
    exit 0
}
write_def $round_dir/patched.def
step patched_def

# Full routing
# The detailed router takes up nearly every net here, however few changed.
if {$router eq "full"} {
    pin_access
    global_route -end_incremental -congestion_report_file $round_dir/grt_congestion.rpt
    set route_args [list -output_drc $round_dir/route_drc.rpt -verbose 1]
    detailed_route_with_retries $route_args [setting GCP_FIX_LOG $round_dir/round.log]
    antenna_rounds $route_args $round_dir/antennas.rpt
    set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $round_dir/route_drc.rpt]]]]
    close $channel
    if {$violations > 0} { error "fix round $round: $violations routing violations left, see $round_dir/route_drc.rpt" }
    global_connect
    write_db $round_dir/routed.odb
    step full_route
}
round_result $round_dir edited
