# Revision 1 of gcp: the functional patch on the base layout's final database

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/gcp/eco_timing.tcl
source flow/reroute.tcl
package require json

set eco_dir [setting GCP_ECO_BUILD build/eco]
open_stage $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers

set patch_file $eco_dir/patch.json
set channel [open $patch_file]
set patch [json::json2dict [read $channel]]
close $channel

# Start state
# Every cell of the base keeps its place unless the patch names it.
set base_cells {}
foreach inst [$block getInsts] {
    if {[string match {*__fill_*} [[$inst getMaster] getName]]} continue
    dict set base_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Extraction of the base layout
# The patch is sized on the base's extracted parasitics for every net that it
# leaves alone, and on placement estimates for the nets that it adds or
# changes (patch_parasitics). Placement estimates alone read the stall paths
# up to 0.9 ns better than the extraction, so a patch sized on them alone
# misses setup once routed. The base's extraction is
# the one that the routed-database repair stage wrote after its database (the
# kit's rules at max for ss and min for ff, as the hand-off views use them);
# extracting here would drop the base's router patches from this database.
foreach corner {ss ff} {
    set base_spef($corner) [setting GCP_ECO_BASE_SPEF_$corner $build_dir/fix_after_$corner.spef]
    if {![file exists $base_spef($corner)]} { error "no base extraction $base_spef($corner)" }
}
remove_fillers
global_route -start_incremental
step start

# New nets and cells
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the base database" }
    return $net
}

set added {}
set touched {}
set takeover {}
foreach net [dict get $patch nets] {
    odb::dbNet_create $block $net
}
foreach cell [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[dict get $cell name] has no pin $pin" }
        $iterm connect [find_net $net]
        dict set touched $net 1
    }
    lappend added $inst
}

# Endpoints move to their new drivers
foreach endpoint [dict get $patch endpoints] {
    set net [find_net [dict get $endpoint net]]
    if {[dict exists $endpoint port]} {
        set term [$block findBTerm [dict get $endpoint port]]
        dict set touched [[$term getNet] getName] 1
        $term disconnect
        $term connect $net
    } else {
        set inst [$block findInst [dict get $endpoint instance]]
        if {$inst eq "NULL"} { error "no instance [dict get $endpoint instance]" }
        set iterm [$inst findITerm [dict get $endpoint pin]]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
            dict set touched [$old_net getName] 1
            foreach driver [$old_net getITerms] {
                if {[$driver isOutputSignal]} { dict set takeover [$net getName] [[$driver getInst] getLocation] }
            }
        }
        $iterm disconnect
        $iterm connect $net
    }
    dict set touched [$net getName] 1
}
step patch

# Dead gates
# A gate whose outputs drive nothing is removed, and its inputs' drivers are
# looked at again, until no gate is left dead. The clock tree's dummy loads
# (clkload*) have no loads by design and stay, and so do the spare cells.
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {__(s?df|s?dl|dlx|conb)} [$master getName]] || [string match {spare_*} [$inst getName]]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] { if {![$other isOutputSignal]} { incr loads } }
            incr loads [llength [$net getBTerms]]
        }
        if {$outputs == 0 || $loads > 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweep 1
    }
}
set channel [open $eco_dir/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
# Nets left without a pin are removed too, and written to removed_nets.txt,
# so that the net comparison counts them as touched by the stage.
set removed_nets {}
foreach net [dict keys $touched] {
    set found [$block findNet $net]
    if {$found ne "NULL" && [llength [$found getITerms]] == 0 && [llength [$found getBTerms]] == 0} {
        dict unset touched $net
        odb::dbNet_destroy $found
        lappend removed_nets $net
    }
}
set channel [open $eco_dir/removed_nets.txt w]
puts -nonewline $channel [join [lsort $removed_nets] \n]
close $channel
step sweep

# Placement of the new cells
# A new cell whose output takes over the loads of a base net starts at that
# net's old driver, so that the base's buffering of those loads still serves.
# Every other new cell starts at the median of the placed pins that it
# connects to, which keeps one far input from pulling it away from the rest.
# Only the new cells move in legalisation.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set unplaced $added
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal] && [dict exists $takeover [$net getName]]} {
                lassign [dict get $takeover [$net getName]] x y
                set xs [list $x]
                set ys [list $y]
                break
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [lsearch -exact $unplaced $peer] >= 0} continue
                if {[$peer getPlacementStatus] eq "NONE"} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} { lappend waiting $inst; continue }
        $inst setLocation [median $xs] [median $ys]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} { error "new cells connect to no placed cell: [llength $waiting]" }
    set unplaced $waiting
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO place: %-8s %-28s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
step placement

# Parasitics for sizing: the base's extraction for the nets that the patch has
# not touched, and placement estimates for the rest, in one SPEF a corner.
# One read_spef replaces every net's parasitics, so a net that the file leaves
# out is timed with its pins' capacitance alone: in run 11 the patch's nets
# were so sized without wire (the stall takeover read 0.011 pF, 0.069 pF once
# routed, and the worst path through the patch +0.548 ns, -0.266 ns once
# routed). flow/spef_filter.py puts the estimates of the touched nets in
# place of the base's sections.
proc patch_parasitics {} {
    global eco_dir patch_nets added block
    estimate_parasitics -placement -spef_file $eco_dir/estimate.spef
    set drop $patch_nets
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set drop [[$iterm getNet] getName] 1 }
        }
    }
    set present {}
    foreach name [dict keys $drop] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend present $name
    }
    set names [open $eco_dir/patch_nets.txt w]
    puts $names [join $present \n]
    close $names
    foreach corner {ss ff} {
        exec python3 flow/spef_filter.py $::base_spef($corner) $eco_dir/patch_nets.txt \
            $eco_dir/sizing_$corner.spef $eco_dir/estimate_$corner.spef >@ stdout
        read_spef -corner $corner $eco_dir/sizing_$corner.spef
    }
}

# Sizing of the patch
# The correction cells come from the patch at the smallest drive, and two of
# them take over nets with dozens of loads across the arbiter. Repair sees only
# the patch: every net that the patch left alone and every base cell that
# drives a patched net is held dont_touch, so buffers go only on the new and
# rewired nets. Base cells that such a net loads stay free, because a buffer
# takes over their pins, and repair_design resizes only drivers.
set patch_nets $touched
patch_parasitics
set loads {}
foreach net [dict keys $touched] {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    foreach iterm [$found getITerms] {
        if {[$iterm isInputSignal]} { dict set loads [[$iterm getInst] getName] 1 }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst isDoNotTouch]} continue
    if {[dict exists $loads [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set patch_cells [llength $added]
repair_design -slew_margin 30 -cap_margin 20

# Repair also resizes some loads of the buffered nets. Those base cells get
# their own masters back, since a wider cell would not fit its locked place.
proc restore_base_masters {} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_cells $name]} continue
        set master [lindex [dict get $::base_cells $name] 0]
        if {$master ne [$inst getMaster]} {
            if {![$inst swapMaster $master]} { error "$name: no swap back to [$master getName]" }
            incr restored
        }
    }
    return $restored
}
puts "ECO repair: [restore_base_masters] base cells given back their masters"
patch_parasitics

# Setup repair then sizes the new cells alone, with every base cell held.
# It can stop where a path's only remedy is a base cell. It inserts no
# buffer: on run 13's patch, with buffering, it isolated the load of eco_23
# from the critical loads of the net after _075554_ again and again, and
# left 23 single-fanout buffers in a row within 72 um of _075554_ (about
# 5 ns at ss), so that the path to u_arb.served[0] became the worst one and
# read -0.191 ns once routed. The rounds below buffer under a cap.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
if {[catch {repair_timing -setup -setup_margin [setting GCP_SETUP_MARGIN 0.05] -skip_pin_swap \
        -skip_buffering} message]} {
    puts "ECO repair: setup repair stopped: $message"
}
foreach object $held { $object setDoNotTouch 0 }
if {[restore_base_masters] > 0} { error "setup repair resized a held base cell" }

set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend repaired $inst
    }
}
puts "ECO repair: [llength $repaired] buffers"
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
lappend added {*}$repaired
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}

# Timing of the patch with base cells freed
# While a path through the new cells is under the margin at ss, at most
# GCP_ECO_ROUNDS times (6), setup repair works on the new cells and on the
# base's combinational cells of the worst such paths; the rest of the base is
# held. Buffers are capped at GCP_ECO_BUFFER_PERCENT of the cells (0.05%,
# about 18), since the antenna diodes take most of the cell budget. A base
# cell that repair resizes may move, up to GCP_ECO_MOVE_LIMIT cells (30);
# past that it gets its own master and place back. Moved base cells are
# written to moved.txt for [frozen].except. The budget is 150 cells added or
# moved; run 11 used 36 and 10, with 12 moves allowed, 0.01% of buffers and
# four rounds, when the patch's nets were sized without wire. With their
# wire, the stall takeover alone carries about 0.09 pF across 500 um.
# GCP_ECO_STOP=sizing ends the stage here, for a look at the sizing reports
# before routing; make never sets it.
# Base combinational cells on the paths through the patch under the margin
proc patch_path_cells {cells margin} {
    set found {}
    set paths [find_timing_paths -through [patch_pins $cells] -path_delay max -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack -scenes ss]
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst eq "NULL" || ![dict exists $::base_cells [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [regexp {__(s?df|s?dl|dlx|clkbuf|conb)} [$master getName]]} continue
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
            }
            if {!$clocked} { dict set found [$inst getName] $inst }
        }
    }
    return [dict values $found]
}
# One round of setup repair on the new cells and the given base cells
proc patch_repair {free margin {buffering 1}} {
    global block base_cells added touched resized_base
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [lsearch -exact $free $inst] < 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set moves [expr {$buffering ? [list -max_buffer_percent $::buffer_percent] : [list -skip_buffering]}]
    if {[catch {repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal {*}$moves} message]} {
        puts "ECO repair: setup repair stopped: $message"
    }
    foreach object $held { $object setDoNotTouch 0 }
    set new_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name]} {
            if {[lindex [dict get $base_cells $name] 0] ne [$inst getMaster]} { dict set resized_base $name $inst }
        } elseif {[lsearch -exact $added $inst] < 0 && ![string match {*__diode_*} [[$inst getMaster] getName]]} {
            lappend added $inst
            incr new_cells
        }
    }
    foreach inst [concat $added [dict values $resized_base]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
        }
    }
    puts "ECO repair: $new_cells cells added, [dict size $resized_base] base cells resized so far"
}
# Legalisation of the new and resized cells with the rest locked. A resized
# base cell that does not fit
# in its place gets its own master and place back, and is held in later
# rounds, so that no base cell moves.
proc lock_all_but {movable} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_all {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}
proc patch_legalise {{movable_new all}} {
    global block base_cells added resized_base pinned_base moved_base
    if {$movable_new eq "all"} { set movable_new $added }
    lock_all_but [concat $movable_new [dict values $resized_base]]
    detailed_placement
    unlock_all
    set reverted 0
    dict for {name inst} $resized_base {
        lassign [dict get $base_cells $name] master x y
        lassign [$inst getLocation] nx ny
        if {$nx == $x && $ny == $y} continue
        if {[dict exists $moved_base $name] || [dict size $moved_base] < $::move_limit} {
            dict set moved_base $name 1
            continue
        }
        if {![$inst swapMaster $master]} { error "$name: no swap back to [$master getName]" }
        $inst setLocation $x $y
        dict unset resized_base $name
        dict set pinned_base $name 1
        incr reverted
    }
    if {$reverted > 0} {
        lock_all_but $movable_new
        detailed_placement
        unlock_all
    }
    puts "ECO legalisation: [dict size $resized_base] base cells resized, [dict size $moved_base] of them moved, $reverted given back their masters"
    global_connect
}

set resized_base {}
set pinned_base {}
set moved_base {}
set move_limit [setting GCP_ECO_MOVE_LIMIT 30]
set patch_margin [setting GCP_ECO_PATCH_MARGIN 0.50]
set buffer_percent [setting GCP_ECO_BUFFER_PERCENT 0.05]
set rounds [setting GCP_ECO_ROUNDS 6]
for {set round 0} {1} {incr round} {
    patch_parasitics
    if {[patch_slack $added sizing$round] >= $patch_margin || $round >= $rounds} break
    set free {}
    foreach inst [patch_path_cells $added $patch_margin] {
        if {![dict exists $pinned_base [$inst getName]]} { lappend free $inst }
    }
    puts "ECO repair: round [expr {$round + 1}] frees [llength $free] base cells on the patch's paths"
    # Sizing alone: with buffering the rounds strung 21 rebuffer cells in a
    # row behind c1_valid_reg (4.6 ns at ss), and a buffer before a
    # dont_touch antenna diode stops the round (RSZ-3006).
    patch_repair $free $patch_margin 0
    patch_legalise
}
report_check_types -max_slew -max_capacitance -violators
step sizing
if {[setting GCP_ECO_STOP ""] eq "sizing"} {
    puts "ECO: stopped after sizing (GCP_ECO_STOP=sizing)"
    exit 0
}

# Legalisation of the repair buffers
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
step legalisation

# Patched database for the held-wire router
# Every net of a new, resized or moved cell, and every net that the patch
# rewired, loses its wires. The held-wire router (flow/route_held.py) then
# routes them and holds every other net's wires, and flow/gcp/eco_finish.tcl
# fills and writes the final database.
set moved_cells {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
        lassign [dict get $base_cells $name] master x y
        lassign [$inst getLocation] nx ny
        if {$master eq [$inst getMaster] && $nx == $x && $ny == $y} continue
        if {$nx != $x || $ny != $y} { lappend moved_cells $name }
    }
    lappend changed_cells $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
    }
}
set channel [open $eco_dir/nets.txt w]
foreach net [lsort [dict keys $touched]] {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    if {[$found getWire] ne "NULL"} { odb::dbWire_destroy [$found getWire] }
    puts $channel $net
}
close $channel
set channel [open $eco_dir/cells.txt w]
puts -nonewline $channel [join $changed_cells \n]
close $channel
set channel [open $eco_dir/moved.txt w]
puts -nonewline $channel [join [lsort $moved_cells] \n]
close $channel
set channel [open $eco_dir/added.txt w]
puts $channel "patch $patch_cells"
foreach inst $added { puts $channel [$inst getName] }
close $channel
set channel [open $eco_dir/base_cells.txt w]
dict for {name place} $base_cells {
    lassign $place master x y
    puts $channel [list $name [$master getName] $x $y]
}
close $channel
write_def $eco_dir/patched.def
puts "ECO patched database: [dict size $touched] nets to route, [llength $moved_cells] base cells moved"
step patched_def

# Full routing
# Without the held-wire router (ECO_ROUTER=full) the touched nets are routed
# from the global routes of this session, and the detailed router takes up
# nearly every net (first pass of run 11: 41,047 violations after iteration
# 0). Access points are computed again, since the base's router stored them
# before the patch's cells existed.
if {[setting GCP_ECO_ROUTER held] eq "full"} {
    pin_access
    file delete {*}[glob -nocomplain $eco_dir/grt_congestion.rpt]
    tee -file $eco_dir/global_route.log [list global_route -end_incremental -verbose \
        -congestion_report_file $eco_dir/grt_congestion.rpt]
    set route_args [list -output_drc $eco_dir/route_drc.rpt -verbose 1]
    detailed_route_with_retries $route_args [setting GCP_ECO_LOG $eco_dir/eco.log]
    antenna_rounds $route_args $eco_dir/route_antennas.rpt
    global_connect
    write_db $eco_dir/routed.odb
    step full_route
}
