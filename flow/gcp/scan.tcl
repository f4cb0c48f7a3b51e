# Scan chains of gcp, stitched by location after global placement

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} { error "scan_en is missing or unconnected" }
set scan_enable [$scan_enable getNet]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
if {$lockup_master eq "NULL"} { error "sky130_fd_sc_hd__dlxtn_1 is not in the libraries" }

# Clock source of a register: the port behind its buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            *__buf_* - *__clkbuf_*       { set net [[$inst findITerm A] getNet] }
            *__sdlclkp_* - *__dlclkp_*   { set net [[$inst findITerm CLK] getNet] }
            default                      { return "" }
        }
    }
    return ""
}

# Registers by clock
set core_registers {}
set ring_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        if {[regexp {__(df|edf|dlx|dlr)} [$master getName]]} { error "[$inst getName] is not a scan register" }
        if {[string match *__sdlclkp_* [$master getName]] && [[$inst findITerm SCE] getNet] ne $scan_enable} {
            error "clock gate [$inst getName] does not take scan_en on SCE"
        }
        if {[string match *__dlclkp_* [$master getName]]} { error "clock gate [$inst getName] has no test enable" }
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set root [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- $root {
        core_clk { lappend core_registers $entry }
        ring_clk { lappend ring_registers $entry }
        default  { error "cannot trace the clock of scan register [$inst getName] to core_clk or ring_clk" }
    }
}
if {![llength $ring_registers]} { error "no scan register on ring_clk" }

# Chain lengths
# The ring_clk registers close the east chain, so it takes that many fewer
# core_clk registers and every chain shifts within one cycle of the others.
# The lockup latch adds no cycle.
set register_count [expr {[llength $core_registers] + [llength $ring_registers]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$register_count / $scan_chains + ($chain < $register_count % $scan_chains)}]
}
set east [expr {$scan_chains - 1}]
set east_core [expr {[lindex $lengths $east] - [llength $ring_registers]}]
if {$east_core < 1} { error "[llength $ring_registers] ring_clk registers do not fit one chain" }

# Order within a chain
# A serpentine over horizontal lanes, alternating west and east, from the lane
# nearest start_y. An even lane count starts and ends it on the east side,
# towards the scan ports; the count with the shortest path is kept.
proc serpentine {registers start_y} {
    set ys [lmap entry $registers {lindex $entry 2}]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set from_south [expr {$start_y < ($top + $bottom) / 2}]
    set best_length Inf
    for {set lanes 2} {$lanes <= max(2, min(200, [llength $registers] / 2))} {incr lanes 2} {
        set lane_height [expr {max(1.0, double($top - $bottom) / $lanes)}]
        set keyed {}
        foreach entry $registers {
            lassign $entry inst x y
            set lane [expr {min($lanes - 1, int(($from_south ? $y - $bottom : $top - $y) / $lane_height))}]
            lappend keyed [list $inst $x $y $lane [expr {$lane % 2 ? $x : -$x}]]
        }
        set order [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
        set length 0
        set previous [lindex $order 0]
        foreach entry $order {
            incr length [expr {abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
            set previous $entry
        }
        if {$length < $best_length} {
            set best_length $length
            set best [lmap entry $order {lindex $entry 0}]
        }
    }
    return $best
}

# First stage (meta) of gcp_sync, gcp_sync_no_reset and gcp_reset_sync
proc first_stage {inst} {
    return [string match {*.meta_reg} [string map {\\ ""} [$inst getName]]]
}

# Chains by location
# Bands along x, west to east, with the ring_clk registers at the end of the
# east chain behind a lockup latch
set core_registers [lsort -integer -index 1 $core_registers]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [expr {$chain == $east ? $east_core : [lindex $lengths $chain]}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { error "scan_in\[$chain\] is missing" }
    set start_y [expr {([[$scan_in getBBox] yMin] + [[$scan_in getBBox] yMax]) / 2}]
    lappend chains [serpentine [lrange $core_registers $start [expr {$start + $count - 1}]] $start_y]
    incr start $count
}

set boundary [lindex $chains $east end]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
set box [$boundary getBBox]
$lockup setOrient [$boundary getOrient]
$lockup setLocation [$box xMax] [$box yMin]
$lockup setPlacementStatus PLACED
[$lockup findITerm GATE_N] connect [[$boundary findITerm CLK] getNet]
set ring_order [serpentine $ring_registers [$box yMin]]
lset chains $east [concat [lindex $chains $east] [list $lockup] $ring_order]

# Synchroniser stages in a row
# A first stage shifts into its own second stage where both are in one chain,
# so that it feeds that register alone.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    foreach first $order {
        if {![first_stage $first]} continue
        set position -1
        foreach iterm [[[$first findITerm Q] getNet] getITerms] {
            set found [lsearch -exact $order [$iterm getInst]]
            if {[[$iterm getMTerm] getName] eq "D" && $found >= 0} { set position $found }
        }
        if {$position < 0} continue
        set second [lindex $order $position]
        set order [lreplace $order $position $position]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    }
    lset chains $chain $order
}

# No chain ends on a synchroniser's first stage: the last register that is
# not one moves to the end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set last [llength $order]
    while {[incr last -1] >= 0 && [first_stage [lindex $order $last]]} {}
    if {$last < 0 || [lindex $order $last] eq $lockup} { error "chain $chain ends on synchroniser stages only" }
    lset chains $chain [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Stitching
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_q"]
        if {$net eq "NULL"} { error "cannot create the net [$inst getName]_q" }
        $q connect $net
    }
    return [$q getNet]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "scan_in\[$chain\] is missing or unconnected" }
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} { error "scan_out\[$chain\] is missing or unconnected" }
    if {[[$scan_out getNet] getITermCount]} { error "scan_out\[$chain\] still has a driver" }

    set previous [$scan_in getNet]
    foreach inst [lindex $chains $chain] {
        if {$inst eq $lockup} {
            connect_pin $inst D $previous
        } else {
            connect_pin $inst SCD $previous
            connect_pin $inst SCE $scan_enable
        }
        set previous [output_net $inst]
    }

    set unused [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    odb::dbNet_destroy $unused
}

# Check and report
# Each chain is walked back from its scan_out port to its scan_in port.
set report [open $build_dir/scan_chains.rpt w]
puts $report "# gcp scan chains (flow/gcp/scan.tcl): chain, ports and length, then registers from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach inst [lreverse $order] {
        if {[[$inst findITerm Q] getNet] ne $net} { error "chain $chain is broken at [$inst getName]" }
        if {$inst ne $lockup && [[$inst findITerm SCE] getNet] ne $scan_enable} { error "[$inst getName] does not take scan_en" }
        set net [[$inst findITerm [expr {$inst eq $lockup ? "D" : "SCD"}]] getNet]
    }
    if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        error "chain $chain does not start at scan_in\[$chain\]"
    }
    if {[first_stage [lindex $order end]]} { error "chain $chain ends on a synchroniser's first stage" }

    set registers [expr {[llength $order] - ($chain == $east)}]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $registers"
    set ring 0
    foreach inst $order {
        set name [string map {\\ ""} [$inst getName]]
        if {$inst eq $lockup} {
            puts $report "lockup core_clk $name"
        } elseif {[lsearch -exact -index 0 $ring_registers $inst] >= 0} {
            puts $report "register ring_clk $name"
            incr ring
        } else {
            puts $report "register core_clk $name"
        }
    }
    puts "scan chain $chain: $registers registers, $ring on ring_clk, last [string map {\\ ""} [[lindex $order end] getName]]"
}
close $report
