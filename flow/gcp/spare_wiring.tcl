# Wiring of an ECO patch from the spare cells of a gcp database
#
# wire_patch connects the patch's correction cells to free spares of the same
# master and moves its endpoints. Every pin change goes on an undo list, so
# that the base's margin step can take a trial patch out again.

set ::spare_undo {}
set ::spare_new_nets {}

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
