# Local clock drivers: leaf buffers, clock gate copies and group drivers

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

# Sink points of a net: centre of each load's cell, with the load's iterm
proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    return $points
}

proc move_loads {group net} {
    foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

proc place_at {inst x y} {
    $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
}

# One clkbuf_4 for each cluster of a net's loads, at the cluster's centre.
# Returns the new drivers' input points.
proc leaf_buffers {net master size diameter prefix} {
    set block [ord::get_db_block]
    set inputs {}
    foreach cluster [sink_clusters [load_points $net] $size $diameter] {
        lassign $cluster centre group
        lassign $centre x y
        incr ::leaf_count
        set buffer [odb::dbInst_create $block $master ${prefix}_$::leaf_count]
        set leaf [odb::dbNet_create $block ${prefix}_net_$::leaf_count]
        $leaf setSigType CLOCK
        [$buffer findITerm X] connect $leaf
        move_loads $group $leaf
        [$buffer findITerm A] connect $net
        place_at $buffer $x $y
        lappend inputs [list $x $y [$buffer findITerm A]]
    }
    return $inputs
}

# Two levels of local drivers
# Every register sits two local drivers below the trunk. The lower level is
# a clkbuf_4 for each cluster of at most size registers within diameter. The
# upper level drives the lower one in groups of at most group_size within
# group_diameter: for gated registers a copy of their clock gate, for free
# registers a clkbuf_4. A gate thus toggles its whole group's leaves only in
# enabled cycles, and the trunk reaches one sink a group. A clock gate in
# front of an SRAM clock pin stays the pin's only driver, beside the pin,
# and joins the free groups, so the pin is two drivers below the trunk too.
proc build_local_drivers {roots size diameter group_size group_diameter} {
    set block [ord::get_db_block]
    set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set ::leaf_count 0
    set ::macro_drivers {}
    set ::group_drivers {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }

    set copies 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set macro_pins {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
        }
        if {[llength $macro_pins] > 0} {
            if {[llength [$gated getITerms]] != 2} { error "clock gate [$gate getName] drives an SRAM clock pin and other loads" }
            place_at $gate {*}[beside_pin [lindex $macro_pins 0] 3.0]
            lappend ::macro_drivers [$gate getName]
            continue
        }
        set leaves [leaf_buffers $gated $leaf_master $size $diameter gated_leaf]
        set index 0
        foreach group [sink_clusters $leaves $group_size $group_diameter] {
            lassign $group centre members
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
                set net [odb::dbNet_create $block "[$gated getName]_$index"]
                $net setSigType CLOCK
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $net
                move_loads $members $net
                incr copies
            }
            place_at $copy {*}$centre
            lappend ::group_drivers [$copy getName]
            incr index
        }
    }
    puts "clock gates: [llength $gates] ([llength $::macro_drivers] at SRAM clock pins), copies added: $copies"

    foreach root $roots {
        buffer_macro_clocks $root sky130_fd_sc_hd__clkbuf_4
        set free {}
        foreach point [load_points $root] {
            set inst [[lindex $point 2] getInst]
            set type [[$inst getMaster] getName]
            if {[string match *sdlclkp* $type] || [[$inst getMaster] isBlock]} continue
            lappend free $point
        }
        set name [$root getName]
        set holder [odb::dbNet_create $block ${name}_free]
        move_loads $free $holder
        set leaves [leaf_buffers $holder $leaf_master $size $diameter ${name}_leaf]
        foreach point [load_points $root] {
            if {[[[lindex $point 2] getInst] getName] in $::macro_drivers} { lappend leaves $point }
        }
        set index 0
        foreach group [sink_clusters $leaves $group_size $group_diameter] {
            lassign $group centre members
            incr index
            set driver [odb::dbInst_create $block $leaf_master ${name}_group_$index]
            set net [odb::dbNet_create $block ${name}_group_net_$index]
            $net setSigType CLOCK
            [$driver findITerm X] connect $net
            move_loads $members $net
            [$driver findITerm A] connect $root
            place_at $driver {*}$centre
            lappend ::group_drivers [$driver getName]
        }
        odb::dbNet_destroy $holder
        puts "$name: [llength $free] free registers, [llength $leaves] leaf drivers and SRAM drivers in $index groups"
    }
}

# An SRAM clock pin that no clock gate drives gets a clkbuf_4 beside it, so
# the pin sees a few microns of wire and the same depth as the registers. The
# buffer is made in the database like the leaf buffers, because the tree
# builder skips a net that carries a buffer inserted by the resizer (CTS-0105).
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
        place_at $driver {*}[beside_pin $iterm 3.0]
        lappend ::macro_drivers [$driver getName]
    }
    puts "[$root_net getName]: $count SRAM clock pins buffered"
}

# Early local drivers
# The trunk leaves some groups well ahead of the mean arrival of their
# clock's registers. Each group driver whose registers arrive more than
# tolerance ahead of that mean gets one delay cell at its input, chosen from
# the cells' delays at ss. SRAM clock drivers are then judged alone, with a
# wider tolerance, since the SRAMs are meant to sit on the early side of the
# window. Late drivers, and the drivers whose skew is planned, are left alone.
proc clock_input {inst} {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return CLK }
    return A
}

proc clock_output {inst} {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return GCLK }
    return X
}

# Clock pins of the registers and SRAMs below a local driver
proc sinks_below {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm [clock_output $inst]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set type [[$load getMaster] getName]
        if {[string match *sdlclkp* $type] || [string match *clkbuf* $type]} {
            lappend sinks {*}[sinks_below $load]
        } else {
            lappend sinks "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc pad_driver {name early} {
    set delay_cells {
        0.24 sky130_fd_sc_hd__clkbuf_1
        0.42 sky130_fd_sc_hd__clkdlybuf4s15_1
        0.55 sky130_fd_sc_hd__clkdlybuf4s25_1
    }
    set cell ""
    foreach {delay candidate} $delay_cells {
        if {$delay <= $early} { set cell $candidate }
    }
    if {$cell eq ""} { set cell [lindex $delay_cells 1] }
    incr ::padded
    set inst [[ord::get_db_block] findInst $name]
    insert_buffer -load_pins [get_pins "[string map {\\ {}} $name]/[clock_input $inst]"] -buffer_cell $cell \
        -buffer_name clock_pad_$::padded -net_name clock_pad_net_$::padded
}

proc pad_early_drivers {tolerance macro_tolerance {planned {}}} {
    foreach clock {core_clk ring_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set ::clock_of([get_full_name $pin]) $clock
            if {![string match *u_macro* [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
        }
        set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set block [ord::get_db_block]
    set ::padded 0
    foreach pass {groups macros} {
        set drivers [expr {$pass eq "groups" ? $::group_drivers : $::macro_drivers}]
        foreach name $drivers {
            if {$name in $planned} continue
            set arrivals {}
            set clock ""
            foreach sink [sinks_below [$block findInst $name]] {
                if {![info exists ::clock_of($sink)]} continue
                if {$pass eq "groups" && [string match *u_macro* $sink]} continue
                set clock $::clock_of($sink)
                lappend arrivals [get_property [get_pins $sink] arrival_max_rise]
            }
            if {$clock eq ""} continue
            set early [expr {$mean($clock) - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$pass eq "macros"} {
                if {$early <= $macro_tolerance} continue
                set early [expr {$early - $macro_tolerance + $tolerance}]
            } elseif {$early <= $tolerance} {
                continue
            }
            pad_driver $name $early
        }
    }
    puts [format "local drivers padded: %d (core_clk mean %.3f ns, ring_clk mean %.3f ns at ss)" $::padded $mean(core_clk) $mean(ring_clk)]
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
