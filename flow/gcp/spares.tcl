# Spare cells of gcp, in clusters laid over the globally placed design

set spare_masters(control) {
    inv_1 2 nand2_1 2 nor2_1 2 and2_1 2 or2_1 2 nor3_1 1 a21oi_1 3 o21ai_0 1 a21o_1 3
    a21boi_0 3 a21bo_1 3 o21bai_1 1 a22oi_1 1 xor2_1 1 mux2_1 1 mux4_1 2
    inv_4 1 nand2_4 1 nor2_4 1 or2_4 1
    buf_4 2 buf_8 2 dlygate4sd3_1 1 diode_2 2 sdfrtp_1 1
}
set spare_masters(general) {
    inv_1 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_0 1 a21o_1 1 a22oi_1 1 xor2_1 1 mux2_1 1
    inv_4 1 nor2_4 1
    buf_4 1 buf_8 1 dlygate4sd3_1 1 diode_2 1 sdfrtp_1 1
}
set spare_pitch(control) [setting GCP_SPARE_PITCH_CONTROL {100 90}]
set spare_pitch(general) [setting GCP_SPARE_PITCH_GENERAL {300 200}]
set spare_cluster_width 40.0
set spare_min_density [setting GCP_SPARE_MIN_DENSITY 0.15]
set pin_front 60.0
set pin_strip 25.0
set macro_halo [setting GCP_MACRO_HALO 10.0]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Keep-outs
# Macros with their halo, the strips beside the banks' port-0 pins, and the
# pin fronts on the macros' short edges: a gap between two macros of a row is
# kept clear across its width, a row end for pin_front.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set keepouts {}
foreach entry $macros {
    lassign $entry inst left bottom right top
    lappend keepouts [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
        [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    set west [expr {$left - $pin_front}]
    set east [expr {$right + $pin_front}]
    foreach other $macros {
        lassign $other peer peer_left peer_bottom peer_right peer_top
        if {$peer eq $inst || $peer_top < $bottom || $peer_bottom > $top} continue
        if {$peer_right <= $left && $peer_right > $west - 200.0} { set west [expr {min($west, $peer_right)}] }
        if {$peer_left >= $right && $peer_left < $east + 200.0} { set east [expr {max($east, $peer_left)}] }
    }
    lappend keepouts [list $west $bottom $east $top]
    if {[[$inst getMaster] getName] eq $sram_bank && [string match {gen_bank*} [$inst getName]]} {
        if {[$inst getOrient] eq "R0"} {
            lappend keepouts [list $left [expr {$bottom - $macro_halo - $pin_strip}] $right $bottom]
        } else {
            lappend keepouts [list $left $top $right [expr {$top + $macro_halo + $pin_strip}]]
        }
    }
}
proc spare_clear {left bottom right top} {
    foreach box $::keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} { return 0 }
    }
    return 1
}

# Control region
# The box round the registers of the front ends, tile tags, arbiter, fill
# buffer and crossbar, from the 10th to the 90th percentile on each axis.
set control_xs {}
set control_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(u_arb|u_fill|u_xbar|gen_lane\[\d\]\.u_front|tag_)} $name]} continue
    set box [$inst getBBox]
    lappend control_xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend control_ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $control_xs] < 100} { error "only [llength $control_xs] control registers found" }
proc percentile {values fraction} {
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set control [list [percentile $control_xs 0.1] [percentile $control_ys 0.1] \
    [percentile $control_xs 0.9] [percentile $control_ys 0.9]]
puts [format "spares: control region %.1f %.1f %.1f %.1f um" {*}$control]

# The control grid has a point on the arbiter's registers, where the grant,
# select and stall terms meet.
set arbiter_xs {}
set arbiter_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || ![string match {u_arb.*} [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend arbiter_xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend arbiter_ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $arbiter_xs] == 0} { error "no arbiter register found" }
set arbiter [list [expr {[tcl::mathop::+ {*}$arbiter_xs] / [llength $arbiter_xs]}] \
    [expr {[tcl::mathop::+ {*}$arbiter_ys] / [llength $arbiter_ys]}]]

# Cell density of the global placement on a 10 um grid
set bin 10.0
array set spare_used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [expr {int([microns $x] / $bin)}],[expr {int([microns $y] / $bin)}]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set spare_used($key) [expr {[info exists spare_used($key)] ? $spare_used($key) + $area : $area}]
}
proc spare_density {left bottom right top} {
    set area 0.0
    set free 0.0
    for {set x [expr {int($left / $::bin)}]} {$x < int($right / $::bin)} {incr x} {
        for {set y [expr {int($bottom / $::bin)}]} {$y < int($top / $::bin)} {incr y} {
            set box_left [expr {$x * $::bin}]
            set box_bottom [expr {$y * $::bin}]
            if {![spare_clear $box_left $box_bottom [expr {$box_left + $::bin}] [expr {$box_bottom + $::bin}]]} continue
            set free [expr {$free + $::bin * $::bin}]
            if {[info exists ::spare_used($x,$y)]} { set area [expr {$area + $::spare_used($x,$y)}] }
        }
    }
    return [expr {$free > 0 ? $area / $free : 0.0}]
}

# Cluster sites
# Control clusters on their pitch over the control region, general ones on
# theirs over the rest of the core. A site is kept where its cluster box is
# clear of the keep-outs and the logic round it (one pitch square) fills at
# least spare_min_density of the free area.
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height 2.72
set site_width 0.46
set cluster_height [expr {4 * $row_height}]
set sites {}
foreach kind {control general} {
    lassign $spare_pitch($kind) pitch_x pitch_y
    if {$kind eq "control"} {
        lassign $control left bottom right top
    } else {
        lassign [list $core_left $core_bottom $core_right $core_top] left bottom right top
    }
    set columns [expr {max(1, int(floor(($right - $left) / $pitch_x)) + 1)}]
    set lines [expr {max(1, int(floor(($top - $bottom) / $pitch_y)) + 1)}]
    set x0 [expr {($left + $right - ($columns - 1) * $pitch_x) / 2}]
    set y0 [expr {($bottom + $top - ($lines - 1) * $pitch_y) / 2}]
    if {$kind eq "control"} {
        lassign $arbiter arbiter_x arbiter_y
        set x0 [expr {$arbiter_x - ceil(($arbiter_x - $left) / $pitch_x) * $pitch_x}]
        set y0 [expr {$arbiter_y - ceil(($arbiter_y - $bottom) / $pitch_y) * $pitch_y}]
        set columns [expr {int(floor(($right - $x0) / $pitch_x)) + 1}]
        set lines [expr {int(floor(($top - $y0) / $pitch_y)) + 1}]
    }
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [expr {$x0 + $column * $pitch_x}]
            set y [expr {$y0 + $line * $pitch_y}]
            if {$kind eq "general" && $x > [lindex $control 0] - $pitch_x / 2 && $x < [lindex $control 2] + $pitch_x / 2 \
                    && $y > [lindex $control 1] - $pitch_y / 2 && $y < [lindex $control 3] + $pitch_y / 2} continue
            set box_left [expr {$x - $spare_cluster_width / 2}]
            set box_bottom [expr {$y - $cluster_height / 2}]
            set box_right [expr {$x + $spare_cluster_width / 2}]
            set box_top [expr {$y + $cluster_height / 2}]
            if {$box_left < $core_left || $box_right > $core_right || $box_bottom < $core_bottom || $box_top > $core_top} continue
            if {![spare_clear $box_left $box_bottom $box_right $box_top]} continue
            set density [spare_density [expr {$x - $pitch_x / 2}] [expr {$y - $pitch_y / 2}] \
                [expr {$x + $pitch_x / 2}] [expr {$y + $pitch_y / 2}]]
            if {$density < $spare_min_density} continue
            lappend sites [list $kind $x $y $density]
        }
    }
}
set sites [lsort -real -index 2 [lsort -real -index 1 $sites]]

# Spares
# Every input is tied low through the cluster's own tie cell, but a flop's
# reset is tied high, so that it holds zero, and its clock is core_clk, so
# that the tree builder hangs it on a leaf beside it. Scan stitching then puts
# each flop in a chain. Gates and ties are dont_touch, the flops are not,
# since the tree builder skips dont_touch sinks. Supplies are connected here,
# because global_connect leaves a dont_touch cell alone.
set clock_net [[$block findBTerm core_clk] getNet]
set supply [$block findNet $power_net]
set ground [$block findNet $ground_net]
set tie_master [[ord::get_db] findMaster $tie_cell]
set spare_count 0
set spare_area 0.0
set report [open $build_dir/spares.rpt w]
puts $report "# gcp spare cells (flow/gcp/spares.tcl): cluster, kind, centre (um), density round it, then its cells"
set index 0
foreach entry $sites {
    lassign $entry kind x y density
    set cluster [format "c%02d" $index]
    incr index
    set cells {}
    foreach {short count} $spare_masters($kind) {
        for {set i 0} {$i < $count} {incr i} { lappend cells $short }
    }

    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    set high [odb::dbNet_create $block spare_${cluster}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach pin {VPWR VPB} { [$tie findITerm $pin] connect $supply }
    foreach pin {VGND VNB} { [$tie findITerm $pin] connect $ground }
    $tie setDoNotTouch 1
    set insts [list $tie]

    set counts {}
    foreach short $cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$short]
        if {$master eq "NULL"} { error "no master sky130_fd_sc_hd__$short" }
        dict incr counts $short
        set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_[expr {[dict get $counts $short] - 1}]]
        foreach mterm [$master getMTerms] {
            switch -- [$mterm getSigType] {
                POWER  { [$inst findITerm [$mterm getName]] connect $supply }
                GROUND { [$inst findITerm [$mterm getName]] connect $ground }
            }
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            switch -- [$mterm getName] {
                CLK     { [$inst findITerm CLK] connect $clock_net }
                RESET_B { [$inst findITerm RESET_B] connect $high }
                SCD - SCE {}
                default { [$inst findITerm [$mterm getName]] connect $low }
            }
        }
        if {[$master findMTerm SCD] eq "NULL"} { $inst setDoNotTouch 1 }
        lappend insts $inst
    }

    # Rows of the cluster box, filled west to east
    set row_y [expr {$core_bottom + round(($y - $cluster_height / 2 - $core_bottom) / $row_height) * $row_height}]
    set start_x [expr {$core_left + round(($x - $spare_cluster_width / 2 - $core_left) / $site_width) * $site_width}]
    set cursor $start_x
    set area 0.0
    foreach inst $insts {
        set width [microns [[$inst getMaster] getWidth]]
        if {$cursor + $width > $start_x + $spare_cluster_width} {
            set cursor $start_x
            set row_y [expr {$row_y + $row_height}]
        }
        if {![dict exists $row_orients [dbu $row_y]]} { error "no row at y $row_y for [$inst getName]" }
        $inst setOrient [dict get $row_orients [dbu $row_y]]
        $inst setLocation [dbu $cursor] [dbu $row_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        set area [expr {$area + $width * $row_height}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr spare_count [llength $insts]
    set spare_area [expr {$spare_area + $area}]
    puts $report [format "cluster %s %s %.1f %.1f %.2f %d %.1f" $cluster $kind $x $y $density [llength $insts] $area]
    foreach inst $insts {
        puts $report "  [$inst getName] [[$inst getMaster] getName]"
    }
}
close $report
puts [format "spares: %d clusters, %d cells, %.0f um2" [llength $sites] $spare_count $spare_area]
