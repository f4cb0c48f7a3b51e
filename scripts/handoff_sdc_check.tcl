# Port slacks of a hand-off SDC against the sign-off way of reading the constraints, one mode and corner
# (GCP_CHECK_ROLE=handoff, then reference, then compare)

source flow/gcp/setup.tcl

set role   [setting GCP_CHECK_ROLE compare]
set mode   [setting GCP_CHECK_MODE func]
set corner [setting GCP_CHECK_CORNER $slow_corner]
set folder [setting GCP_CHECK_FOLDER build/handoff/rev0]
set handoff_sdc [setting GCP_CHECK_SDC $folder/${design}_${mode}_$corner.sdc]
set database [setting GCP_CHECK_DB $build_dir/final.odb]
set signoff_dir [setting GCP_CHECK_SIGNOFF ""]
set work_dir [setting GCP_CHECK_DIR $folder/check]
set spef $folder/${design}_$corner.spef
set report_name $work_dir/ports_${mode}_$corner

# Slacks are compared to 1 ps.
set tolerance 0.001

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Per-port worst paths
# Every port gets a setup and a hold line: the slack, arrival and required
# time of its worst path and the path's other end, "none" where no
# constrained path starts or ends there, and "clock" for a clock source.
proc port_report {file} {
    set start [clock seconds]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
    }
    set out [open $file w]
    set count 0
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        if {$direction in {power ground}} continue
        if {$direction ni {input output}} { fail "$port is $direction" }
        set key [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {setup hold} delay {max min} {
            if {[dict exists $clock_ports $port]} {
                puts $out [join [list port $port $direction $side clock - - -] \t]
                continue
            }
            set worst ""
            foreach end [find_timing_paths $key [get_ports $port] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set other [expr {$direction eq "input" ? [get_full_name [[$end vertex] pin]] \
                        : [get_full_name [get_property $end startpoint]]}]
                    set worst [list $slack [sta::time_sta_ui [$end data_arrival_time]] \
                        [sta::time_sta_ui [$end data_required_time]] $other]
                }
            }
            if {$worst eq ""} {
                puts $out [join [list port $port $direction $side none - - -] \t]
            } else {
                lassign $worst slack arrival required other
                puts $out [join [list port $port $direction $side [format %.4f $slack] \
                    [format %.4f $arrival] [format %.4f $required] $other] \t]
            }
            incr count
        }
    }
    close $out
    puts "$file: $count port lines in [expr {[clock seconds] - $start}] s"
}

proc sign_off_settings {} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc read_report {file} {
    if {![file exists $file]} { fail "$file is missing" }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set report {}
    foreach line $lines {
        set fields [split $line \t]
        lassign $fields kind port direction side slack arrival required other
        if {[llength $fields] != 8 || $kind ne "port" || $direction ni {input output} || $side ni {setup hold}
            || !($slack in {none clock} || [string is double -strict $slack])} {
            fail "$file: unparsed line \"$line\""
        }
        if {[dict exists $report $port $side]} { fail "$file: $port $side twice" }
        dict set report $port $side [list $direction $slack $arrival $required $other]
    }
    if {![dict size $report]} { fail "$file has no port line" }
    return $report
}

# A session that stops early leaves no report behind for the comparison.
file mkdir $work_dir
if {$role in {handoff reference}} { file delete ${report_name}_$role.txt }

switch -- $role {
    handoff {
        # Only the hand-off folder and the PDK's views
        # Any source of a sign-off file stops the session, and the SDC may
        # not source anything at all.
        rename ::source ::real_source
        proc ::source {args} {
            set file [file normalize [lindex $args end]]
            if {[string match /opt/signoff* $file]} { fail "the session sources $file" }
            uplevel 1 [list ::real_source {*}$args]
        }
        if {![file exists $handoff_sdc]} { fail "$handoff_sdc is missing" }
        set in [open $handoff_sdc]
        set text [read $in]
        close $in
        foreach word {/opt/signoff at_mean_arrival mean_clock_arrival} {
            if {[string first $word $text] >= 0} { fail "$handoff_sdc contains \"$word\"" }
        }
        if {[regexp -line {^\s*source\s|[;\[]\s*source\s} $text line]} { fail "$handoff_sdc sources a file: $line" }

        # OpenROAD links a netlist only against LEF masters, so the PDK's
        # LEF is read too. It carries no timing.
        set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        set kit_lefs [list $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
            $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
            {*}[lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]]
        foreach file [list $cell_lib {*}$sram_kit_libs {*}$kit_lefs $folder/$design.v $spef] {
            if {![file exists $file]} { fail "$file is missing" }
        }
        set_thread_count $threads
        read_liberty $cell_lib
        foreach lib $sram_kit_libs { read_liberty $lib }
        foreach lef $kit_lefs { read_lef $lef }
        read_verilog $folder/$design.v
        link_design $design
        read_sdc $handoff_sdc
        read_spef $spef
        sign_off_settings
        foreach command {at_mean_arrival mean_clock_arrival} {
            if {[llength [info commands $command]]} { fail "$command is defined in the session" }
        }

        # Every driver with a load must have its parasitics, or the netlist
        # and the SPEF do not belong together. Unused Q_N pins and the tree's
        # load cells drive nothing and have none.
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set lines [split [string trim $annotation] \n]
        if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]
            || ![regexp {^Found 0 partially unannotated drivers\.$} [lindex $lines end]]
            || [llength $lines] != $count + 2} {
            fail "report_parasitic_annotation printed \"[lindex $lines 0] ... [lindex $lines end]\""
        }
        set loaded 0
        foreach name [lrange $lines 1 end-1] {
            set pin [get_pins -quiet [string trim $name]]
            if {![llength $pin]} { fail "report_parasitic_annotation names [string trim $name], which is no pin" }
            set net [$pin net]
            if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        if {$loaded} { fail "$loaded drivers with loads have no parasitics in $spef" }
        puts "parasitics: every driver with a load annotated, $count drivers without a load"
        report_worst_slack -max -digits 4
        report_worst_slack -min -digits 4
        port_report ${report_name}_handoff.txt
    }
    reference {
        # The sign-off way: database, SPEF read before and after the SDC,
        # and the helper
        set_thread_count $threads
        read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach lib $sram_kit_libs { read_liberty $lib }
        read_db $database
        read_spef $spef
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        read_sdc $sdc($mode)
        read_spef $spef
        sign_off_settings
        report_worst_slack -max -digits 4
        report_worst_slack -min -digits 4
        port_report ${report_name}_reference.txt
    }
    compare {
        set handoff [read_report ${report_name}_handoff.txt]
        set reference [read_report ${report_name}_reference.txt]
        set failures 0
        set largest 0.0
        foreach port [lsort -dictionary -unique [concat [dict keys $handoff] [dict keys $reference]]] {
            foreach side {setup hold} {
                foreach {name report} [list hand-off $handoff reference $reference] {
                    if {![dict exists $report $port $side]} {
                        puts "FAIL $port $side: no line in the $name report"
                        incr failures
                    }
                }
                if {![dict exists $handoff $port $side] || ![dict exists $reference $port $side]} continue
                set ours [lindex [dict get $handoff $port $side] 1]
                set theirs [lindex [dict get $reference $port $side] 1]
                if {[string is double -strict $ours] && [string is double -strict $theirs]} {
                    set difference [expr {abs($ours - $theirs)}]
                    set largest [expr {max($largest, $difference)}]
                    if {$difference <= $tolerance} continue
                } elseif {$ours eq $theirs} {
                    continue
                }
                puts "FAIL $port $side: $ours ns with the hand-off SDC, $theirs ns the sign-off way"
                incr failures
            }
        }
        puts [format "hand-off against the sign-off way: %d ports, largest difference %.4f ns" \
            [dict size $reference] $largest]

        # Sign-off's own slacks
        # Its facts list the worst path of each endpoint and path group, so
        # an output port's worst slack is there as it stands. An input port
        # is checked from both sides: no listed path from it may be worse
        # than its worst, and the endpoint of its worst path must be listed
        # at that slack or worse (equal when the path from this port is the
        # endpoint's worst).
        if {$signoff_dir ne ""} {
            set facts $signoff_dir/sta.tsv
            if {![file exists $facts]} { fail "$facts is missing" }
            set by_end {}
            set by_start {}
            set read 0
            set in [open $facts]
            while {[gets $in line] >= 0} {
                if {![string match "slack\t*" $line]} continue
                set fields [split $line \t]
                lassign $fields kind delay check output slack end start
                if {[llength $fields] != 7 || $delay ni {max min} || ![string is double -strict $slack]} {
                    fail "$facts: unparsed line \"$line\""
                }
                set side [expr {$delay eq "max" ? "setup" : "hold"}]
                dict lappend by_end $end $side $slack $start
                dict lappend by_start $start $side $slack $end
                incr read
            }
            close $in
            if {!$read} { fail "$facts has no slack line" }
            set exact 0
            set bounded 0
            foreach port [dict keys $handoff] {
                foreach side {setup hold} {
                    if {![dict exists $handoff $port $side]} continue
                    lassign [dict get $handoff $port $side] direction slack arrival required other
                    if {$slack eq "clock"} continue
                    if {$direction eq "output"} {
                        set listed {}
                        if {[dict exists $by_end $port]} {
                            foreach {listed_side value start} [dict get $by_end $port] {
                                if {$listed_side eq $side} { lappend listed $value }
                            }
                        }
                        if {$slack eq "none"} {
                            if {[llength $listed]} { puts "FAIL $port $side: none here, [join $listed {, }] ns in sign-off"; incr failures }
                            continue
                        }
                        if {![llength $listed]} { puts "FAIL $port $side: $slack ns here, no line in sign-off"; incr failures; continue }
                        set theirs [tcl::mathfunc::min {*}$listed]
                        if {abs($theirs - $slack) > $tolerance} {
                            puts "FAIL $port $side: $slack ns here, $theirs ns in sign-off"
                            incr failures
                        } else {
                            incr exact
                        }
                        continue
                    }
                    if {$slack eq "none"} {
                        if {[dict exists $by_start $port]} {
                            foreach {listed_side value end} [dict get $by_start $port] {
                                if {$listed_side eq $side} { puts "FAIL $port $side: none here, $value ns to $end in sign-off"; incr failures }
                            }
                        }
                        continue
                    }
                    if {[dict exists $by_start $port]} {
                        foreach {listed_side value end} [dict get $by_start $port] {
                            if {$listed_side eq $side && $value < $slack - $tolerance} {
                                puts "FAIL $port $side: $value ns to $end in sign-off, worse than the worst here ($slack ns)"
                                incr failures
                            }
                        }
                    }
                    set worst_there ""
                    set worst_start ""
                    if {[dict exists $by_end $other]} {
                        foreach {listed_side value start} [dict get $by_end $other] {
                            if {$listed_side eq $side && ($worst_there eq "" || $value < $worst_there)} {
                                set worst_there $value
                                set worst_start $start
                            }
                        }
                    }
                    if {$worst_there eq ""} {
                        puts "FAIL $port $side: its worst endpoint $other has no line in sign-off"
                        incr failures
                    } elseif {$worst_start eq $port} {
                        if {abs($worst_there - $slack) > $tolerance} {
                            puts "FAIL $port $side: $slack ns here, $worst_there ns in sign-off"
                            incr failures
                        } else {
                            incr exact
                        }
                    } elseif {$worst_there > $slack + $tolerance} {
                        puts "FAIL $port $side: $slack ns to $other here, but sign-off lists $worst_there ns as that endpoint's worst"
                        incr failures
                    } else {
                        incr bounded
                    }
                }
            }
            puts "sign-off's slacks ($facts, $read lines): $exact port lines equal, $bounded bounded by another start's path to the same endpoint"
        } else {
            puts "sign-off's own slacks were not compared (GCP_CHECK_SIGNOFF is empty)"
        }

        if {$failures} {
            puts "hand-off SDC check ($mode, $corner): $failures failures"
            exit 1
        }
        puts "hand-off SDC check ($mode, $corner): passed"
    }
    default { fail "GCP_CHECK_ROLE is $role, not handoff, reference or compare" }
}
