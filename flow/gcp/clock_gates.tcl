# Clock gates split by placement cluster
#
# Synthesis gives each enable one clock gate, which may serve registers that
# the placer spread over a millimetre. Each gate is cloned so that every copy
# drives one cluster of registers, at most gate_cluster_size of them and
# within gate_cluster_diameter, and sits at that cluster's centre. The copies
# share the clock, enable and test enable nets, so the function is unchanged
# and the gated nets become leaf nets of the tree.

proc kmeans {points k} {
    set count [llength $points]
    set centres {}
    set sorted [lsort -real -index 0 $points]
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]] 0 1]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat $k {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            lset members $best [linsert [lindex $members $best] end $point]
        }
        set centres {}
        foreach group $members {
            if {[llength $group] == 0} { lappend centres {Inf Inf}; continue }
            set sx 0.0
            set sy 0.0
            foreach point $group { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set result {}
    foreach group $members centre $centres {
        if {[llength $group] > 0} { lappend result [list $centre $group] }
    }
    return $result
}

# Sinks split by k-means, and any cluster that is too big or too wide split again
proc sink_clusters {points size diameter} {
    set k [expr {max(1, int(ceil(double([llength $points]) / $size)))}]
    set clusters [kmeans $points $k]
    if {[llength $clusters] == 1 && $k > 1} { return $clusters }
    set result {}
    foreach cluster $clusters {
        set group [lindex $cluster 1]
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {([llength $group] <= $size && $span <= $diameter) || [llength $group] == 1} {
            lappend result $cluster
        } else {
            set k [expr {max(2, int(ceil(double([llength $group]) / $size)))}]
            foreach part [kmeans $group $k] {
                lappend result {*}[sink_clusters [lindex $part 1] $size $diameter]
            }
        }
    }
    return $result
}

proc split_clock_gates {size diameter} {
    set block [ord::get_db_block]
    set gates 0
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        incr gates
        set gated [[$inst findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
        }
        if {[llength $points] == 0} continue
        set clusters [sink_clusters $points $size $diameter]
        set index 0
        foreach cluster $clusters {
            lassign $cluster centre group
            lassign $centre cx cy
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
                set net [odb::dbNet_create $block "[$gated getName]_$index"]
                $net setSigType CLOCK
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$gate findITerm GCLK] connect $net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set master [$gate getMaster]
            $gate setLocation [dbu [expr {$cx - [microns [$master getWidth]] / 2}]] [dbu $cy]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock gates: $gates, copies added: $copies"
}

# Free registers get a clock buffer of their own per cluster, a clkbuf_4,
# whose delay tracks the clock gate's within 60 ps at ss and 15 ps at ff for
# the same load. Every register then sits one local driver below the tree
# that the tree builder makes.
proc cluster_free_sinks {root_net cell size diameter prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set points {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set type [[$inst getMaster] getName]
        if {[string match *sdlclkp* $type] || [[$inst getMaster] isBlock]} continue
        if {[string match sram_clock* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    set index 0
    foreach cluster [sink_clusters $points $size $diameter] {
        lassign $cluster centre group
        lassign $centre cx cy
        incr index
        set driver [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        [$driver findITerm A] connect $root_net
        [$driver findITerm X] connect $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        $driver setLocation [dbu [expr {$cx - [microns [$master getWidth]] / 2}]] [dbu $cy]
        $driver setPlacementStatus PLACED
    }
    puts "[$root_net getName]: [llength $points] free sinks in $index clusters"
}

# Each SRAM clock pin gets a clock buffer beside it, so the pin sees a few
# microns of wire and the same one-driver depth as the registers. The buffer
# is made in the database like the cluster buffers, because the tree builder
# skips a net that carries a buffer inserted by the resizer (CTS-0105).
proc buffer_macro_clocks {root_net cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        incr count
        set driver [odb::dbInst_create $block $master sram_clock_$count]
        set net [odb::dbNet_create $block sram_clock_net_$count]
        $net setSigType CLOCK
        [$driver findITerm A] connect $root_net
        [$driver findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        lassign [beside_pin $iterm 3.0] x y
        $driver setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
        $driver setPlacementStatus PLACED
    }
    puts "[$root_net getName]: $count SRAM clock pins buffered"
}

# Early local drivers
# The trunk leaves some local drivers well ahead of the mean arrival of their
# clock's registers. Each local driver whose loads arrive more than tolerance
# ahead of that mean gets one delay cell at its input, chosen from the cells'
# delays at ss. An SRAM clock buffer has a wider tolerance, since the SRAMs
# are meant to sit on the early side of the window. Late drivers, and the
# drivers whose skew is planned, are left alone.
proc pad_early_drivers {tolerance macro_tolerance {planned {}}} {
    set delay_cells {
        0.24 sky130_fd_sc_hd__clkbuf_1
        0.42 sky130_fd_sc_hd__clkdlybuf4s15_1
        0.55 sky130_fd_sc_hd__clkdlybuf4s25_1
    }
    foreach clock {core_clk ring_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            set ::clock_of([get_full_name $pin]) $clock
            if {![string match *u_macro* [get_full_name $pin]]} { lappend arrivals $arrival }
        }
        set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getName]
        set name [$inst getName]
        if {$name in $planned} continue
        if {[string match *sdlclkp* $type]} {
            set input CLK
            set output GCLK
        } elseif {[string match *_leaf_* $name] || [string match sram_clock* $name]} {
            set input A
            set output X
        } else {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
        set arrivals {}
        set clock ""
        foreach load $loads {
            if {![info exists ::clock_of($load)]} continue
            set clock $::clock_of($load)
            lappend arrivals [get_property [get_pins $load] arrival_max_rise]
        }
        if {$clock eq ""} continue
        set early [expr {$mean($clock) - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {[string match sram_clock* $name]} {
            if {$early <= $macro_tolerance} continue
            set early [expr {$early - $macro_tolerance + $tolerance}]
        } elseif {$early <= $tolerance} {
            continue
        }
        set cell ""
        foreach {delay candidate} $delay_cells {
            if {$delay <= $early} { set cell $candidate }
        }
        if {$cell eq ""} { set cell [lindex $delay_cells 1] }
        incr padded
        insert_buffer -load_pins [get_pins "[string map {\\ {}} $name]/$input"] -buffer_cell $cell \
            -buffer_name clock_pad_$padded -net_name clock_pad_net_$padded
    }
    puts [format "local drivers padded: %d (core_clk mean %.3f ns, ring_clk mean %.3f ns at ss)" $padded $mean(core_clk) $mean(ring_clk)]
}

# Arrival of each clock's registers and SRAM clock pins at ss
proc report_clock_arrivals {file} {
    set out [open $file w]
    foreach clock {core_clk ring_clk} {
        set arrivals {}
        set macros {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            if {[string match *u_macro* $name]} { lappend macros $name $arrival } else { lappend arrivals $arrival }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
        foreach {name arrival} $macros {
            puts $out [format "  %-50s %.3f ns (%+.3f)" $name $arrival [expr {$arrival - $mean}]]
        }
    }
    close $out
}
