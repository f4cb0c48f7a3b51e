# Revision 1 of gcp: the functional patch on the base layout's final database

source flow/gcp/setup.tcl
source flow/common.tcl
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
# (clkload*) have no loads by design and stay.
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {__(s?df|s?dl|dlx|conb)} [$master getName]]} continue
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
foreach net [dict keys $touched] {
    set found [$block findNet $net]
    if {$found ne "NULL" && [llength [$found getITerms]] == 0 && [llength [$found getBTerms]] == 0} {
        dict unset touched $net
        odb::dbNet_destroy $found
    }
}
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

# Sizing of the patch
# The correction cells come from the patch at the smallest drive, and two of
# them take over nets with dozens of loads across the arbiter. Repair sees only
# the patch: every net that the patch left alone and every base cell that
# drives a patched net is held dont_touch, so buffers go only on the new and
# rewired nets. Base cells that such a net loads stay free, because a buffer
# takes over their pins, and repair_design resizes only drivers.
estimate_parasitics -placement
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
estimate_parasitics -placement

# Setup repair then works on the new cells alone, with every base cell held.
# It can stop where a path's only remedy is a base cell.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
if {[catch {repair_timing -setup -setup_margin [setting GCP_SETUP_MARGIN 0.05] -skip_pin_swap} message]} {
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
report_checks -through [get_pins eco_*/*] -path_delay max -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
step sizing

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

# Routing
# Only the touched nets lose their wires. The rest keep the base's wiring, so
# antenna repair has only the touched nets to mend and adds few diodes. A full
# route of the patched design (run 09) needed diodes on about 330 nets, more
# cells than the patch may add. Access points are computed again, since the
# base's router stored them before the patch's cells existed.
foreach net [dict keys $touched] {
    set found [$block findNet $net]
    if {$found ne "NULL" && [$found getWire] ne "NULL"} { odb::dbWire_destroy [$found getWire] }
}
pin_access
global_route -end_incremental -verbose -congestion_report_file $eco_dir/grt_congestion.rpt
step global_route

set route_args [list -output_drc $eco_dir/route_drc.rpt -verbose 1]
detailed_route_with_retries $route_args [setting GCP_ECO_LOG $eco_dir/eco.log]
antenna_rounds $route_args $eco_dir/route_antennas.rpt
step detailed_route

set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect
step fill

# Cells added, moved, resized and removed against the base
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    lassign [dict get $base_cells $name] master x y
    if {$master ne [$inst getMaster]} { incr resized }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} { incr moved }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] || [string match {*__fill_*} [[$inst getMaster] getName]]} continue
    incr new_cells
}
puts [format "ECO cells: %d added (%d patch, %d repair, %d diodes), %d moved, %d resized, %d removed" \
    $new_cells $patch_cells [llength $repaired] [expr {$new_cells - [llength $added]}] $moved $resized [llength $removed]]

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v
