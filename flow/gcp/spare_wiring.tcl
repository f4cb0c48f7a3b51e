# Wiring of an ECO patch from the spare cells of a gcp database
#
# wire_patch connects the patch's correction cells to free spares of the same
# master and moves its endpoints. Every pin change goes on an undo list, so
# that the base's margin step can take a trial patch out again.

set ::spare_undo {}
set ::spare_new_nets {}
set ::spare_load_buffers {}

proc spare_connect {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::spare_undo [list hold $inst ""]
    }
    set old [$iterm getNet]
    lappend ::spare_undo [list iterm $iterm $old]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

proc spare_undo_all {} {
    set held {}
    foreach change [lreverse $::spare_undo] {
        lassign $change kind object old
        if {$kind eq "hold"} {
            lappend held $object
        } elseif {$kind eq "iterm"} {
            $object disconnect
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch]} {
                    $old setDoNotTouch 0
                    lappend held $old
                }
                $object connect $old
            }
        } else {
            $object disconnect
            $object connect $old
        }
    }
    foreach object $held { $object setDoNotTouch 1 }
    foreach net $::spare_new_nets { odb::dbNet_destroy $net }
    set ::spare_undo {}
    set ::spare_new_nets {}
    set ::spare_load_buffers {}
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc spare_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the database" }
    return $net
}

# Free spares by master
# A spare gate is free while no output of it has a net, a spare flop while its
# D is on the cluster's tie-low net.
proc spare_free {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        set d [[$inst findITerm D] getNet]
        return [expr {$d ne "NULL" && [string match {spare_*_lo} [$d getName]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc spare_inventory {excluded} {
    set free {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match {spare_*} $name] || [string match {spare_*_tie} $name]} continue
        incr total
        if {[dict exists $excluded $name] || ![spare_free $inst]} continue
        dict lappend free [[$inst getMaster] getName] $inst
    }
    set count [tcl::mathop::+ 0 {*}[lmap list [dict values $free] {llength $list}]]
    puts "spares: $total, $count free, [dict size $excluded] left out"
    return $free
}

# The nearest free spare of a master to a point, taken from the free list
proc spare_take {free_name master x y} {
    upvar $free_name free
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no free spare $master"
    }
    set best ""
    set best_distance Inf
    foreach spare [dict get $free $master] {
        lassign [spare_centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $best]
    return [list $best $best_distance]
}

# Patch wiring
# A correction cell whose output takes over a base net's loads is wanted where
# that net's old driver sits, so that the base's buffering of the loads still
# serves. Every other cell is wanted at the median of the placed pins that it
# connects to. Cells are taken in rounds: a round assigns every cell whose
# inputs all have a placed pin, takeovers first. Returns the assignment (cell
# name to spare) and the nets whose pins changed.
proc wire_patch {patch free_name report_file} {
    upvar $free_name free
    set block [ord::get_db_block]
    foreach name [dict get $patch nets] {
        lappend ::spare_new_nets [odb::dbNet_create $block $name]
    }
    set takeover {}
    foreach endpoint [dict get $patch endpoints] {
        if {[dict exists $endpoint port]} continue
        set inst [$block findInst [dict get $endpoint instance]]
        if {$inst eq "NULL"} { error "no instance [dict get $endpoint instance]" }
        set old_net [[$inst findITerm [dict get $endpoint pin]] getNet]
        if {$old_net eq "NULL"} continue
        set driver [$old_net getFirstOutput]
        if {$driver ne "NULL"} { dict set takeover [dict get $endpoint net] [spare_centre [$driver getInst]] }
    }

    set cells [dict get $patch cells]
    set assigned {}
    set touched {}
    set report [open $report_file w]
    puts $report "# correction cell, master, spare, wanted place (um) and the spare's distance from it (um)"
    while {[llength $cells] > 0} {
        set ready {}
        set waiting {}
        foreach cell $cells {
            set master [[ord::get_db] findMaster [dict get $cell master]]
            if {$master eq "NULL"} { error "no master [dict get $cell master]" }
            set xs {}
            set ys {}
            set output_net ""
            set pending 0
            dict for {pin net} [dict get $cell pins] {
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL"} { error "[dict get $cell master] has no pin $pin" }
                set found [spare_net $net]
                if {[dict exists $takeover $net]} { set output_net $net }
                if {[$mterm getIoType] eq "INPUT" && [llength [$found getITerms]] + [llength [$found getBTerms]] == 0} {
                    set pending 1
                }
                foreach other [$found getITerms] {
                    if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
                    lassign [spare_centre [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {$output_net ne ""} {
                lappend ready [list 0 $cell {*}[dict get $takeover $output_net]]
            } elseif {!$pending && [llength $xs] > 0} {
                lappend ready [list 1 $cell [spare_median $xs] [spare_median $ys]]
            } else {
                lappend waiting $cell
            }
        }
        if {[llength $ready] == 0} { error "patch cells connect to nothing placed: [llength $waiting]" }
        foreach entry [lsort -integer -index 0 $ready] {
            lassign $entry order cell x y
            set master [dict get $cell master]
            lassign [spare_take free $master $x $y] spare distance
            dict set assigned [dict get $cell name] $spare
            dict for {pin net} [dict get $cell pins] {
                set iterm [$spare findITerm $pin]
                if {$iterm eq "NULL"} { error "[$spare getName] has no pin $pin" }
                set old [spare_connect $iterm [spare_net $net]]
                if {$old ne "NULL"} { dict set touched [$old getName] 1 }
                dict set touched $net 1
            }
            puts $report [format "%-18s %-26s %-28s %9.1f %9.1f %7.1f" [dict get $cell name] $master [$spare getName] \
                [microns $x] [microns $y] [microns $distance]]
        }
        set cells $waiting
    }

    foreach endpoint [dict get $patch endpoints] {
        set net [spare_net [dict get $endpoint net]]
        if {[dict exists $endpoint port]} {
            set term [$block findBTerm [dict get $endpoint port]]
            dict set touched [[$term getNet] getName] 1
            lappend ::spare_undo [list bterm $term [$term getNet]]
            $term disconnect
            $term connect $net
        } else {
            set iterm [[$block findInst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
            set old [spare_connect $iterm $net]
            if {$old ne "NULL"} { dict set touched [$old getName] 1 }
        }
        dict set touched [$net getName] 1
    }
    close $report
    return [list $assigned $touched]
}

# Spare buffers
# A correction cell is a spare of the smallest drive, so a net that it drives
# to four or more loads, or over more than 60 um, gets a free spare buf_8
# (buf_4 once none is left) within 100 um of it, which then drives those
# loads. Nets with the most loads go first, and a net with no free buffer in
# reach keeps its driver. With timed set, parasitics must be estimated: the
# nets with the worst slack go first, and the loads within 0.2 ns of a net's
# worst slack stay on the driver, unless all do, so that the buffer takes
# only the loads that can wait. Returns the buffers by correction cell and
# the nets whose pins changed.
proc spare_nearest {free master x y reach} {
    set best ""
    set best_distance Inf
    if {[dict exists $free $master]} {
        foreach spare [dict get $free $master] {
            lassign [spare_centre $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    return [expr {$best_distance <= $reach ? $best : ""}]
}

proc load_slack {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set rise [get_property $pin slack_max_rise]
    set fall [get_property $pin slack_max_fall]
    if {$rise eq "" || $rise eq "INF"} { set rise 1e9 }
    if {$fall eq "" || $fall eq "INF"} { set fall 1e9 }
    return [expr {min($rise, $fall)}]
}

proc buffer_patch {assigned free_name report_file {timed 0}} {
    upvar $free_name free
    set block [ord::get_db_block]
    set candidates {}
    dict for {cell spare} $assigned {
        foreach iterm [$spare getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} continue
            lassign [spare_centre $spare] x y
            set xs [list $x]
            set ys [list $y]
            set loads {}
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                lappend loads $other
                lassign [spare_centre [$other getInst]] load_x load_y
                lappend xs $load_x
                lappend ys $load_y
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $loads] == 0 || ([llength $loads] < 4 && $span < [dbu 60])} continue
            set worst [expr {$timed ? [tcl::mathfunc::min {*}[lmap load $loads {load_slack $load}]] : -[llength $loads]}]
            lappend candidates [list $cell $spare $net $loads $span $worst]
        }
    }
    set candidates [lsort -real -index 5 $candidates]

    set buffers {}
    set touched {}
    set report [open $report_file a]
    foreach candidate $candidates {
        lassign $candidate cell spare net loads span worst
        lassign [spare_centre $spare] x y
        set buffer ""
        foreach master {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4} {
            set buffer [spare_nearest $free $master $x $y [dbu 100]]
            if {$buffer ne ""} break
        }
        if {$buffer eq ""} {
            puts $report [format "%-18s no spare buffer within 100 um for %d loads over %.1f um" buffer_$cell [llength $loads] [microns $span]]
            continue
        }
        set direct {}
        if {$timed} {
            set slacks [lmap load $loads {load_slack $load}]
            set worst [tcl::mathfunc::min {*}$slacks]
            set waiting {}
            foreach load $loads slack $slacks {
                if {$slack < $worst + 0.2} { lappend direct $load } else { lappend waiting $load }
            }
            if {[llength $waiting] == 0} {
                set direct {}
            } else {
                set loads $waiting
            }
        }
        set master [[$buffer getMaster] getName]
        dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $buffer]
        lassign [spare_centre $buffer] bx by
        set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
        lappend ::spare_new_nets $buffered
        foreach load $loads { spare_connect $load $buffered }
        set tie [spare_connect [$buffer findITerm A] $net]
        spare_connect [$buffer findITerm X] $buffered
        dict set buffers $cell $buffer
        dict set touched [$net getName] 1
        dict set touched [$buffered getName] 1
        dict set touched [$tie getName] 1
        puts $report [format "%-18s %-26s %-28s buffers %d loads over %.1f um, %.1f um from its driver, %d critical loads on the driver" \
            buffer_$cell $master [$buffer getName] [llength $loads] [microns $span] [microns [expr {abs($bx - $x) + abs($by - $y)}]] [llength $direct]]
    }
    close $report
    return [list $buffers [dict keys $touched]]
}

# Stronger spares
# A correction cell is written in the smallest drive of its function, but a
# cell that takes over a base net drives what the base sized a stronger cell
# for. With parasitics estimated, the cells whose output has less than margin
# of setup slack, worst first, are tried on the nearest free spare of the
# same function and a larger drive within reach (inv_4 for inv_1, nor2_4 for
# nor2_1 and so on). A move is kept only where the slack at the cell's output
# improves. Returns the nets whose pins changed.
proc spare_function {master} {
    if {[regexp {^(.*)_([0-9]+)$} $master -> function drive]} { return [list $function $drive] }
    return [list $master 0]
}

proc spare_original_net {iterm} {
    foreach change $::spare_undo {
        lassign $change kind object old
        if {$kind eq "iterm" && $object eq $iterm} { return $old }
    }
    return [$iterm getNet]
}

proc spare_reconnect {iterm net} {
    set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    if {$held} { $net setDoNotTouch 0 }
    if {$net eq "NULL"} {
        set old [$iterm getNet]
        lappend ::spare_undo [list iterm $iterm $old]
        if {$old ne "NULL"} { $iterm disconnect }
    } else {
        spare_connect $iterm $net
    }
    if {$held} { $net setDoNotTouch 1 }
}

# Moves every signal connection of spare old to spare new, and puts old's
# pins back on the nets it had at the start. Old stays without dont_touch
# while the session may move it again: the margin stage's undo restores it,
# and the ECO stage sets it on every free spare gate at the end. Returns the
# nets touched.
proc spare_move {old new} {
    set touched {}
    foreach iterm [$old getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        set net [$iterm getNet]
        set original [spare_original_net $iterm]
        if {$net eq $original} continue
        set target [$new findITerm [[$iterm getMTerm] getName]]
        if {$target eq "NULL"} { error "[$new getName] has no pin [[$iterm getMTerm] getName]" }
        spare_reconnect $iterm $original
        set tie [spare_connect $target $net]
        foreach touched_net [list $net $original $tie] {
            if {$touched_net ne "NULL"} { dict set touched [$touched_net getName] 1 }
        }
    }
    return [dict keys $touched]
}

proc spare_output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set worst [expr {min($worst, [load_slack $iterm])}]
        }
    }
    return $worst
}

proc strengthen_patch {assigned_name free_name report_file margin {reach 60}} {
    upvar $assigned_name assigned
    upvar $free_name free
    set touched {}
    set candidates {}
    dict for {cell spare} $assigned {
        set slack [spare_output_slack $spare]
        if {$slack < $margin} { lappend candidates [list $cell $slack] }
    }
    set report [open $report_file a]
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate cell
        set spare [dict get $assigned $cell]
        set before [spare_output_slack $spare]
        lassign [spare_function [[$spare getMaster] getName]] function drive
        lassign [spare_centre $spare] x y
        set stronger ""
        set stronger_drive Inf
        dict for {master list} $free {
            lassign [spare_function $master] other other_drive
            if {$other ne $function || $other_drive <= $drive || $other_drive > $stronger_drive} continue
            set found [spare_nearest $free $master $x $y [dbu $reach]]
            if {$found ne ""} {
                set stronger $found
                set stronger_drive $other_drive
            }
        }
        if {$stronger eq ""} continue
        set master [[$stronger getMaster] getName]
        dict set free $master [lsearch -all -inline -exact -not [dict get $free $master] $stronger]
        set nets [spare_move $spare $stronger]
        estimate_parasitics -placement
        set after [spare_output_slack $stronger]
        if {$after > $before} {
            dict set assigned $cell $stronger
            dict lappend free [[$spare getMaster] getName] $spare
            foreach net $nets { dict set touched $net 1 }
            puts $report [format "%-18s %-26s %-28s stronger spare for %s, slack at its output %.3f -> %.3f ns" \
                $cell $master [$stronger getName] [$spare getName] $before $after]
        } else {
            spare_move $stronger $spare
            estimate_parasitics -placement
            dict lappend free $master $stronger
            puts $report [format "%-18s %-26s %-28s not taken, slack at the output %.3f -> %.3f ns" \
                $cell $master [$stronger getName] $before $after]
        }
    }
    close $report
    return [dict keys $touched]
}

# Base nets that the patch loads
# A base net that gains patch loads can miss the slew or capacitance limit at
# ss. Where the net's driver is a base cell and sizing is allowed (the base's
# margin step), the driver takes the next drive of its function. Otherwise, or
# where the driver still misses, the nearest free spare buf_4 (buf_8 once none
# is left) within 100 um of the patch loads drives them. Returns the nets
# touched and the base cells resized.
proc spare_limit_pins {kind limit} {
    set pins {}
    if {$kind eq "slew"} {
        set_max_transition $limit [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes ss
    } else {
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators
    }
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins [string map {\\ {}} $pin]
        } elseif {[regexp {VIOLATED} $line]} {
            error "$kind report: unparsed line: $line"
        }
    }
    return $pins
}

proc spare_stronger_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> function drive]} { return "" }
    foreach next {1 2 4 6 8 12 16} {
        if {$next <= $drive} continue
        set cell [get_lib_cells -quiet */${function}_$next]
        if {[llength $cell] > 0 && ![get_property [lindex $cell 0] dont_use]} { return [get_name [lindex $cell 0]] }
    }
    return ""
}

proc fix_patch_loads {assigned free_name report_file sizing {slew_limit 0.75}} {
    upvar $free_name free
    set block [ord::get_db_block]
    set spares {}
    dict for {cell spare} $assigned { dict set spares [$spare getName] 1 }
    set touched {}
    set resized {}
    set buffered_nets {}
    set report [open $report_file a]
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set pins [concat [spare_limit_pins slew [expr {0.9 * $slew_limit}]] [spare_limit_pins capacitance 0]]
        set_max_transition $slew_limit [current_design]
        set nets {}
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL"} continue
            set patch_loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [dict exists $spares [[$other getInst] getName]]} { lappend patch_loads $other }
            }
            if {[llength $patch_loads] == 0 || [dict exists $buffered_nets [$net getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [dict exists $spares [[$driver getInst] getName]]} continue
            dict set nets [$net getName] [list $net $driver $patch_loads]
        }
        if {[dict size $nets] == 0} break
        set changed 0
        dict for {name entry} $nets {
            lassign $entry net driver patch_loads
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {$sizing && ![$master isSequential] && ![$inst isDoNotTouch] && ![string match {spare_*} [$inst getName]]} {
                set stronger [spare_stronger_master [$master getName]]
                if {$stronger ne "" && ![dict exists $resized [$inst getName]]} {
                    puts $report [format "%-18s base driver %s %s -> %s for the patch loads" load_$name [$inst getName] [$master getName] $stronger]
                    replace_cell [$inst getName] $stronger
                    dict set resized [$inst getName] 1
                    dict set touched $name 1
                    incr changed
                    continue
                }
            }
            set xs {}
            set ys {}
            foreach load $patch_loads {
                lassign [spare_centre [$load getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            set x [spare_median $xs]
            set y [spare_median $ys]
            set buffer ""
            foreach candidate {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8} {
                set buffer [spare_nearest $free $candidate $x $y [dbu 100]]
                if {$buffer ne ""} break
            }
            if {$buffer eq ""} {
                puts $report [format "%-18s no spare buffer within 100 um for %d patch loads" load_$name [llength $patch_loads]]
                continue
            }
            set buffer_master [[$buffer getMaster] getName]
            dict set free $buffer_master [lsearch -all -inline -exact -not [dict get $free $buffer_master] $buffer]
            set buffered [odb::dbNet_create $block "${name}_patch"]
            if {$buffered eq "NULL"} { error "net ${name}_patch exists" }
            lappend ::spare_new_nets $buffered
            foreach load $patch_loads { spare_connect $load $buffered }
            set tie [spare_connect [$buffer findITerm A] $net]
            spare_connect [$buffer findITerm X] $buffered
            dict set spares [$buffer getName] 1
            dict set buffered_nets $name 1
            dict set buffered_nets [$buffered getName] 1
            dict set touched $name 1
            dict set touched [$buffered getName] 1
            dict set touched [$tie getName] 1
            lappend ::spare_load_buffers $buffer
            puts $report [format "%-18s %-26s %-28s buffers %d patch loads of base net %s" \
                load_$name $buffer_master [$buffer getName] [llength $patch_loads] $name]
            incr changed
        }
        if {$changed == 0} break
    }
    close $report
    return [list [dict keys $touched] [dict keys $resized]]
}
