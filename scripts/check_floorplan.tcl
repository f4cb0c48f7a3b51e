# Floorplan and scan targets of the placed gcp (openroad -exit -no_init scripts/check_floorplan.tcl)

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_CHECK_DB $build_dir/place.odb]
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

open_stage $db
read_sdc $sdc(func)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# Targets
set target_utilisation [setting GCP_UTILISATION 0.46]
set utilisation_band [setting GCP_UTILISATION_BAND {0.06 0.02}]
set edge_channel [setting GCP_EDGE_CHANNEL 100.0]
set row_height 2.72
set min_gap 60.0
set min_margin 60.0
set macro_halo [setting GCP_MACRO_HALO 10.0]
set return_buffer {u_decide.u_retbuf.u_macro}

proc plain {name} { string map {\\ ""} $name }

proc box_of {object} {
    set box [$object getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}
}

# Utilisation
# Placed cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[string match {*__fill_*} [$master getName]] || [string match {*__decap_*} [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {$used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
lassign $utilisation_band below above
note [format "utilisation %.3f (target %.2f, from %.2f to %.2f)" $utilisation $target_utilisation \
    [expr {$target_utilisation - $below}] [expr {$target_utilisation + $above}]]
if {$utilisation < $target_utilisation - $below || $utilisation > $target_utilisation + $above} {
    failure [format "utilisation %.3f is off the target %.2f: derive the outline again" $utilisation $target_utilisation]
}
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect - 3.0) > 0.05} {
    failure [format "core aspect %.3f, not 3:1" $aspect]
}

# Macro rows and orientation
# North row R0 with its top on the edge channel, the return buffer MX; south
# row MX with its bottom on the edge channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 9} {
    failure "[llength $macros] macros, not nine"
}
set rows {north {} south {}}
foreach inst $macros {
    set name [plain [$inst getName]]
    lassign [box_of $inst] left bottom right top
    set row [expr {($bottom + $top) / 2 > $core_middle_y ? "north" : "south"}]
    dict lappend rows $row [list $left $right $name]
    if {$row eq "north"} {
        set wanted [expr {$name eq $return_buffer ? "MX" : "R0"}]
        set channel [expr {$core_top - $top}]
    } else {
        set wanted MX
        set channel [expr {$bottom - $core_bottom}]
    }
    if {[$inst getOrient] ne $wanted} {
        failure "$name is [$inst getOrient] in the $row row, not $wanted"
    }
    # The floorplan moves each macro by up to one global-route cell (6.9 um)
    # to put its centre-channel edge on that grid, so the edge channel grows
    # by as much.
    if {$channel < $edge_channel - $row_height || $channel > $edge_channel + $row_height + 6.9} {
        failure [format "%s leaves a %.2f um edge channel, not %.0f to %.1f um" $name $channel $edge_channel [expr {$edge_channel + $row_height + 6.9}]]
    }
}
if {[lsearch -index 2 [dict get $rows north] $return_buffer] < 0} {
    failure "the return buffer is not in the north row"
}

# Gaps and row-end margins
dict for {row members} $rows {
    set members [lsort -real -index 0 $members]
    set edges [list $core_left]
    foreach member $members { lappend edges [lindex $member 0] [lindex $member 1] }
    lappend edges $core_right
    set gaps {}
    foreach {from to} $edges { lappend gaps [expr {$to - $from}] }
    note [format "%s row gaps: %s um" $row [join [lmap gap $gaps {format %.1f $gap}] " "]]
    if {[lindex $gaps 0] < $min_margin} {
        failure [format "%s row west margin %.1f um is under %.0f um" $row [lindex $gaps 0] $min_margin]
    }
    foreach gap [lrange $gaps 1 end-1] {
        if {$gap < $min_gap} { failure [format "%s row has a %.1f um gap, under %.0f um" $row $gap $min_gap] }
    }
    if {$row eq "north" && [lindex $gaps end] < $min_margin} {
        failure [format "north row east margin %.1f um is under %.0f um" [lindex $gaps end] $min_margin]
    }
}

# Keep-outs
# Each macro's halo is a hard placement blockage, no row reaches into it,
# and no cell sits in it.
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} { lappend blockages [box_of $blockage] }
}
set halos {}
foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    set halo [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    lappend halos $halo
    set covered 0
    foreach blockage $blockages { if {[covers $blockage $halo]} { set covered 1 } }
    if {!$covered} {
        failure "[plain [$inst getName]] has no placement blockage over its $macro_halo um halo"
    }
}
set rows_in_halo 0
foreach row [$block getRows] {
    foreach halo $halos {
        if {[overlaps [box_of $row] $halo]} { incr rows_in_halo }
    }
}
if {$rows_in_halo} {
    failure "$rows_in_halo rows reach into macro halos"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach halo $halos {
        if {[overlaps $box $halo]} {
            failure "[plain [$inst getName]] sits in a macro halo" "cell in a halo"
        }
    }
}

# Taps
# A tap within 15 um along each row; rows beside macros are the risk.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [box_of $inst] left bottom right top
        dict lappend taps [format %.2f $bottom] [expr {($left + $right) / 2}]
    }
}
proc nearest_tap {taps row x} {
    set nearest 1e9
    if {[dict exists $taps $row]} {
        foreach tap [dict get $taps $row] { set nearest [expr {min($nearest, abs($tap - $x))}] }
    }
    return $nearest
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} continue
    lassign [box_of $inst] left bottom right top
    set centre [expr {($left + $right) / 2}]
    set own [nearest_tap $taps [format %.2f $bottom] $centre]
    set below [nearest_tap $taps [format %.2f [expr {$bottom - $row_height}]] $centre]
    set above [nearest_tap $taps [format %.2f [expr {$bottom + $row_height}]] $centre]
    if {$own > 15.0 && ($below > 15.0 || $above > 15.0)} {
        failure [format "%s is %.1f um from the nearest tap in its row" [plain [$inst getName]] $own] "cell far from a tap"
    }
}

# Pins
# Side and layer of every signal port
set retbuf [box_of [find_instance $sram_bank $return_buffer]]
set middle [expr {($core_left + $core_right) / 2}]
set die [box_of $block]
set sides {
    {ret_*}                 top
    {out_*}                 bottom
    {core_clk core_rst_n}   bottom
    {desc_* fill_*}         left
    {ring_* scan_*}         right
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side ""
    foreach {patterns wanted} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $wanted } }
        if {$side ne ""} break
    }
    if {$side eq ""} { failure "port $name has no side in the plan"; continue }
    set pins [$term getBPins]
    if {![llength $pins]} { failure "port $name is not placed"; continue }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [box_of $block] die_left die_bottom die_right die_top
    set found [dict get {0 left 1 bottom 2 right 3 top} [lindex [lsort -real -index 1 [list \
        [list 0 [expr {$x - $die_left}]] [list 1 [expr {$y - $die_bottom}]] \
        [list 2 [expr {$die_right - $x}]] [list 3 [expr {$die_top - $y}]]]] 0 0]]
    if {$found ne $side} { failure "port $name is on the $found side, not $side" "port on the wrong side" }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { failure "port $name is on $layer" "port on the wrong layer" }
    if {[string match {ret_*} $name] || [string match {out_*} $name]} {
        if {$x < [lindex $retbuf 0] || $x > [lindex $retbuf 2]} { failure "port $name is not over the return buffer's span" "port off its span" }
    }
    if {$name in {core_clk core_rst_n} && abs($x - $middle) > 50.0} {
        failure [format "port %s is %.0f um from the middle of the south edge" $name [expr {$x - $middle}]]
    }
}

# Routing layers
# Signals on met1 to met4, the grid on met1, met4 and met5 only. The grid's
# via stacks carry small fill patches on met2 and met3, which are no straps.
if {$signal_layers ne "met1-met4"} { failure "the flow routes signals on $signal_layers" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            dict incr layers [[$wire getTechLayer] getName]
        }
    }
    dict for {layer count} $layers {
        if {$layer ni {met1 met4 met5}} { failure "[$net getName] has $count straps on $layer" }
    }
    set pins 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} { failure "[$net getName] has a pin on [[$box getTechLayer] getName]" }
                incr pins
            }
        }
    }
    if {!$pins} { failure "[$net getName] has no pins on the met5 straps" }
}

# Scan chains
# Four chains from scan_in[i] to scan_out[i], through scan registers and any
# buffers, balanced to within one register; every register is in one.
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getBTerms] {
            if {[string match {scan_out*} [$term getName]]} { lappend found [$term getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate)} $master] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[string match {*__dlxtn_*} $master] && $pin eq "D"} {
                incr ::lockups_passed
                set output [$inst findITerm Q]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

set ring_registers {}
foreach cell [all_registers -clock ring_clk -cells] { dict set ring_registers [plain [get_full_name $cell]] 1 }
set scan_registers {}
set plain_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {*__sdf*} $master]} { dict set scan_registers [$inst getName] 0 }
    # The lockup latch between the clock domains of a chain is no register.
    if {[string match {*__dlxtn_*} $master] && [string match {scan_lockup*} [$inst getName]]} continue
    if {[regexp {__(df|dl[xr])} $master]} { lappend plain_registers [plain [$inst getName]] }
}
if {[llength $plain_registers]} {
    failure "[llength $plain_registers] registers are not scan registers: [lrange $plain_registers 0 3]"
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { failure "scan_in\[$chain\] is missing"; continue }
    set members {}
    set ::lockups_passed 0
    set next [next_in_chain [$term getNet]]
    while {[llength $next] == 1 && ![string match {scan_out*} [lindex $next 0]]} {
        set inst [lindex $next 0]
        if {[dict get $scan_registers [$inst getName]]} { failure "[plain [$inst getName]] is in two chains"; break }
        dict set scan_registers [$inst getName] 1
        lappend members [plain [$inst getName]]
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} { set next {}; break }
        set next [next_in_chain [$q getNet]]
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        failure "chain $chain from scan_in\[$chain\] ends at {[lmap item $next {expr {[string match scan_out* $item] ? $item : [plain [$item getName]]}}]} after [llength $members] registers"
    }
    lappend lengths [llength $members]
    set changes 0
    set domain ""
    set ring 0
    foreach member $members {
        set now [expr {[dict exists $ring_registers $member] ? "ring_clk" : "core_clk"}]
        if {$now eq "ring_clk"} { incr ring }
        if {$domain ne "" && $now ne $domain} { incr changes }
        set domain $now
    }
    note "chain $chain: [llength $members] registers, $ring on ring_clk, $changes clock changes, $::lockups_passed lockup latches, last [lindex $members end]"
    # ring_clk registers only at the end of a chain, behind a lockup latch
    if {$changes > 1 || ($ring && ![dict exists $ring_registers [lindex $members end]])} {
        failure "chain $chain has its ring_clk registers elsewhere than at its end ($changes clock changes)"
    }
    if {$changes != $::lockups_passed} {
        failure "chain $chain changes clock $changes times through $::lockups_passed lockup latches"
    }
    if {[string match {*.meta_reg} [lindex $members end]] || [string match {*.meta_reg*} [lindex $members end]]} {
        failure "chain $chain ends on a synchroniser's first stage"
    }
}
set unchained [llength [lsearch -all [dict values $scan_registers] 0]]
if {$unchained} { failure "$unchained scan registers are in no chain" }
# Balanced means a spread of at most 1% of the mean length, or one register.
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set allowed [expr {max(1, int(0.01 * [tcl::mathop::+ {*}$lengths] / $scan_chains))}]
    if {$spread > $allowed} { failure "chains are unbalanced: $lengths registers (spread $spread, at most $allowed)" }
}

# Spare cells
# Clusters out of the port-0 strips and the macro gaps, every spare input on
# its cluster's tie nets and every gate output open, gates and ties held
# dont_touch and flops not, each flop on a clock and in a chain, and near
# the arbiter enough grant and select corrections for its four lanes.
set strips {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend strips [box_of $blockage] }
}
set gaps {}
dict for {row members} $rows {
    set members [lsort -real -index 0 $members]
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
        set bottom 1e9
        set top -1e9
        foreach inst $macros {
            if {[plain [$inst getName]] ni [list [lindex $first 2] [lindex $second 2]]} continue
            lassign [box_of $inst] left low right high
            set bottom [expr {min($bottom, $low)}]
            set top [expr {max($top, $high)}]
        }
        lappend gaps [list [lindex $first 1] $bottom [lindex $second 0] $top]
    }
}
set arbiter_xs {}
set arbiter_ys {}
foreach inst [$block getInsts] {
    if {![string match {u_arb.*} [plain [$inst getName]]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    lassign [box_of $inst] left bottom right top
    lappend arbiter_xs [expr {($left + $right) / 2}]
    lappend arbiter_ys [expr {($bottom + $top) / 2}]
}
if {![llength $arbiter_xs]} { failure "no arbiter register found" }
set arbiter_x [expr {[tcl::mathop::+ 0 {*}$arbiter_xs] / max(1, [llength $arbiter_xs])}]
set arbiter_y [expr {[tcl::mathop::+ 0 {*}$arbiter_ys] / max(1, [llength $arbiter_ys])}]
set spare_count 0
set spare_clusters {}
set near {}
set cluster_xs {}
set cluster_ys {}
set cluster_kinds {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^spare_(c\d+)_(.*)$} $name -> cluster kind]} continue
    incr spare_count
    dict set spare_clusters $cluster 1
    set master [$inst getMaster]
    set box [box_of $inst]
    foreach strip $strips {
        if {[overlaps $box $strip]} { failure "spare $name sits in a port-0 strip" "spare in a port-0 strip" }
    }
    foreach gap $gaps {
        if {[overlaps $box $gap]} { failure "spare $name sits in a gap between macros" "spare in a macro gap" }
    }
    set flop [expr {[$master findMTerm SCD] ne "NULL"}]
    if {[$inst isDoNotTouch] == $flop} {
        failure "spare $name is [expr {$flop ? "" : "not "}]dont_touch" "spare dont_touch wrong"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$flop && $pin in {SCD SCE Q Q_N}} continue
        if {$flop && $pin eq "CLK"} {
            if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && [$net getName] ne [[[$block findBTerm core_clk] getNet] getName])} {
                failure "spare flop $name has no clock" "spare flop without a clock"
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match {spare_*_tie} $name]} { failure "spare $name drives [$net getName]" "spare output in use" }
            continue
        }
        set wanted [expr {$flop && $pin eq "RESET_B" ? "hi" : "lo"}]
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_$wanted"} {
            failure "spare $name/$pin is not on spare_${cluster}_$wanted" "spare input off its tie"
        }
    }
    if {$flop && [dict exists $scan_registers [$inst getName]] && ![dict get $scan_registers [$inst getName]]} {
        failure "spare flop $name is in no chain" "spare flop off the chains"
    }
    lassign $box left bottom right top
    dict lappend cluster_xs $cluster [expr {($left + $right) / 2}]
    dict lappend cluster_ys $cluster [expr {($bottom + $top) / 2}]
    dict lappend cluster_kinds $cluster $kind
}
dict for {cluster xs} $cluster_xs {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}[dict get $cluster_ys $cluster]] / [llength $xs]}]
    if {abs($x - $arbiter_x) + abs($y - $arbiter_y) > 150.0} continue
    dict set near clusters $cluster 1
    foreach kind [dict get $cluster_kinds $cluster] { dict incr near $kind }
}
set near_clusters [expr {[dict exists $near clusters] ? [dict size [dict get $near clusters]] : 0}]
proc near_count {prefix} {
    set count 0
    dict for {kind number} $::near {
        if {[string match "${prefix}_*" $kind]} { incr count $number }
    }
    return $count
}
note [format "spares: %d in %d clusters, %d clusters within 150 um of the arbiter (%.0f, %.0f) with %d a21boi_0, %d a21bo_1, %d mux4_1" \
    $spare_count [dict size $spare_clusters] $near_clusters $arbiter_x $arbiter_y [near_count a21boi_0] [near_count a21bo_1] [near_count mux4_1]]
if {$spare_count == 0} { failure "no spare cells" }
if {$near_clusters < 4 || [near_count a21boi_0] < 12 || [near_count a21bo_1] < 12 || [near_count mux4_1] < 8} {
    failure "too few spares near the arbiter for a correction of every lane's grant and select in both polarities"
}

summary "floorplan check"
