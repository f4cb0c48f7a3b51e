# Revision 1 of gcp in metal: the functional patch wired from the base's spare cells

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/gcp/spare_wiring.tcl
package require json

set eco_dir [setting GCP_ECO_BUILD build/eco]
# GCP_ECO_KEEP names the routed database of an attempt whose only faults were
# antenna violations. This attempt keeps its wiring and routing, adds spare
# diodes to it alone and routes only their nets, since a new assignment
# routes every patch net again and moves the violations to other nets (run
# 18's revision 1: four nets over the ratio, then one, then two others).
set keep_db [setting GCP_ECO_KEEP ""]
open_stage [expr {$keep_db eq "" ? "$build_dir/final.odb" : $keep_db}]
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]

set channel [open $eco_dir/patch.json]
set patch [json::json2dict [read $channel]]
close $channel

# Spares that an earlier attempt gave up, one name a line: a clock wire lay on
# the pin access of each (flow/route_held.py --hold-clocks)
set excluded {}
set exclude_file [setting GCP_ECO_EXCLUDE ""]
if {$exclude_file ne "" && [file exists $exclude_file]} {
    set channel [open $exclude_file]
    foreach name [split [read $channel] \n] {
        if {[string trim $name] ne ""} { dict set excluded [string trim $name] 1 }
    }
    close $channel
}

# Start state
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
step start

set free [spare_inventory $excluded]
if {$keep_db ne ""} {
    # A diode that the kept attempt wired is no longer on its cluster's
    # tie-low net.
    set diodes {}
    if {![dict exists $free sky130_fd_sc_hd__diode_2]} { error "no spare diode is left" }
    foreach diode [dict get $free sky130_fd_sc_hd__diode_2] {
        set net [[$diode findITerm DIODE] getNet]
        if {$net ne "NULL" && [string match {spare_*_lo} [$net getName]]} { lappend diodes $diode }
    }
    dict set free sky130_fd_sc_hd__diode_2 $diodes
    puts "ECO spares: kept routing of $keep_db, [llength $diodes] free spare diodes"
    set assigned {}
    set touched {}
} else {
lassign [wire_patch $patch free $eco_dir/spares_used.rpt] assigned touched
estimate_parasitics -placement
lassign [buffer_patch $assigned free $eco_dir/spares_used.rpt 1] buffers buffer_nets
foreach net $buffer_nets { dict set touched $net 1 }
# Placement estimates read the patch's paths 0.6 to 1.2 ns better than global
# routes did in the margin stage (run 17), so a cell is tried on a stronger
# spare while its output has less than the stepping margin plus 1 ns.
estimate_parasitics -placement
foreach net [strengthen_patch assigned free $eco_dir/spares_used.rpt [expr {[setting GCP_STEPPING_MARGIN 0.35] + 1.0}]] {
    dict set touched $net 1
}
dict for {cell spare} $buffers { dict set assigned buffer_$cell $spare }
lassign [fix_patch_loads $assigned free $eco_dir/spares_used.rpt 0] load_nets
foreach net $load_nets { dict set touched $net 1 }
foreach buffer $::spare_load_buffers { dict set assigned load_[$buffer getName] $buffer }
dict for {cell spare} $assigned {
    puts [format "ECO spare: %-18s -> %s" $cell [$spare getName]]
}
}
step wiring

# Spare diodes for antennas
# Each line of GCP_ECO_DIODES names a net that the router left with an
# antenna violation, and each line of GCP_ECO_DIODE_PINS such a net and a
# gate pin of it over the ratio. The nearest free spare diode to each such
# pin joins the net, and the router is run again; a net without a listed
# pin takes the nearest diode to its driver. Run 18's revision 1 wired the
# diode by the driver alone, and net15859 stayed over the ratio at
# place15859/A (met3 side area 736 against 400) in the next attempt too.
proc eco_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "instance $name is not in the database" }
    return $inst
}
set diode_file [setting GCP_ECO_DIODES ""]
set diode_pins {}
set pin_file [setting GCP_ECO_DIODE_PINS ""]
if {$pin_file ne "" && [file exists $pin_file]} {
    set channel [open $pin_file]
    foreach line [lsort -unique [split [string trim [read $channel]] \n]] {
        if {$line eq ""} continue
        # Split on the space, not read as a list, so that the escapes in
        # the names stay as the database spells them.
        set fields [split $line " "]
        if {[llength $fields] != 2} { error "$pin_file: a line that is not a net and a pin: $line" }
        lassign $fields name pin
        dict lappend diode_pins $name $pin
    }
    close $channel
}
if {$diode_file ne "" && [file exists $diode_file]} {
    set channel [open $diode_file]
    set names [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    foreach name $names {
        if {$name eq ""} continue
        set net [spare_net $name]
        set places {}
        if {[dict exists $diode_pins $name]} {
            foreach pin [dict get $diode_pins $name] {
                if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "antenna pin $pin has no instance" }
                lappend places $pin [spare_centre [eco_instance $inst_name]]
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "antenna net $name has no driver" }
            lappend places "its driver" [spare_centre [$driver getInst]]
        }
        set count 0
        foreach {place centre} $places {
            lassign [spare_take free sky130_fd_sc_hd__diode_2 {*}$centre] diode distance
            set old [spare_connect [$diode findITerm DIODE] $net]
            dict set touched [$old getName] 1
            dict set touched $name 1
            dict set assigned antenna_${name}_[incr count] $diode
            puts [format "ECO spare: diode for %-30s -> %-28s %7.1f um from %s" $name [$diode getName] [microns $distance] $place]
        }
    }
}

# Free spare gates are dont_touch again, as in the base
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {spare_*} $name] || [string match {spare_*_tie} $name]} continue
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" && [spare_free $inst]} { $inst setDoNotTouch 1 }
}

# Nothing but wiring changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { error "cell $name is new" }
    lassign [dict get $base_cells $name] master x y orient
    lassign [$inst getLocation] nx ny
    if {$master ne [$inst getMaster] || $nx != $x || $ny != $y || $orient ne [$inst getOrient]} {
        error "cell $name changed master, place or orientation"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { error "cells were removed" }

# Database for the held-wire router
# Every net whose pins changed loses its wires. The router routes them and
# holds every other net's, clock nets included.
set channel [open $eco_dir/nets.txt w]
foreach net [lsort [dict keys $touched]] {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    if {[$found getSigType] eq "CLOCK"} { error "the patch touches clock net $net" }
    if {[$found getWire] ne "NULL"} { odb::dbWire_destroy [$found getWire] }
    puts $channel $net
}
close $channel
set used [lsort -unique [lmap inst [dict values $assigned] {$inst getName}]]
set channel [open $eco_dir/cells.txt w]
puts -nonewline $channel [join $used \n]
close $channel
# Every spare that the revision wires, the kept attempts' included
set wired $used
if {$keep_db ne ""} {
    set channel [open $eco_dir/wired.txt]
    set wired [lsort -unique [concat [split [string trim [read $channel]] \n] $used]]
    close $channel
}
set channel [open $eco_dir/wired.txt w]
puts -nonewline $channel [join $wired \n]
close $channel
set channel [open $eco_dir/base_cells.txt w]
dict for {name place} $base_cells {
    lassign $place master x y
    puts $channel [list $name [$master getName] $x $y]
}
close $channel
write_def $eco_dir/patched.def
puts "ECO patched database: [llength $used] spares wired, [dict size $touched] nets to route[expr {$keep_db eq "" ? "" : ", on the kept routing"}]"
step patched_def
