# Procedures shared by the OpenROAD stages

# Libraries at both corners
# The SRAMs have only a typical view, which serves both corners; the SDC
# derates it by 10%.
proc read_libraries {} {
    global tech_lef cell_lef sram_lefs slow_cell_lib fast_cell_lib sram_libs
    define_corners ss ff
    read_liberty -corner ss $slow_cell_lib
    read_liberty -corner ff $fast_cell_lib
    foreach lib $sram_libs {
        if {![file exists $lib]} { error "$lib is missing: make the run-time SRAM Liberty first" }
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
}

# Wire parasitics before routing, from the platform's layer figures
proc set_wire_parasitics {} {
    global flow_home signal_layers clock_layers
    source $flow_home/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Extraction with the kit's rules at one RC corner (max or min)
# The technology LEF has no cut resistance, so each via gets the kit's
# figure per cut, in ohms. Without it the extractor takes vias as shorts.
# The figures stay in the session, which writes no database after this.
proc extract_rc {rules} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $::pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
}

# Elapsed time of the stage's steps, for the log
set stage_start [clock seconds]
proc step {name} {
    puts [format "step %-24s at %4d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# A stage starts from the previous one's database.
proc open_stage {db} {
    global threads dont_use
    set_thread_count $threads
    read_libraries
    read_db $db
    set_dont_use $dont_use
    set_wire_parasitics
}

# Instances of one master whose name matches a pattern. Escapes in names are
# ignored, so gen_lane[0].u_lane.u_pattern.u_macro matches as written.
proc find_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

proc find_instance {master pattern} {
    set found [find_instances $master $pattern]
    if {[llength $found] != 1} {
        error "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Port names matching any of the patterns
proc find_ports {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return [lsort -dictionary $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Timing summary of a stage: WNS and TNS at ss, the worst paths and the
# electrical violations
proc report_stage_timing {stage report_dir} {
    set file $report_dir/${stage}_timing.rpt
    set worst [sta::worst_slack -max -scene ss]
    set total [sta::total_negative_slack -max -scene ss]
    set hold [sta::worst_slack -min -scene ff]
    set summary [format "%s: WNS %.3f ns, TNS %.3f ns at ss; worst hold %.3f ns at ff (func, OCV)" $stage $worst $total $hold]
    set out [open $file w]
    puts $out $summary
    close $out
    tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes ss}
    tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 2 -digits 3 -scenes ff}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $file -append -quiet {check_setup -verbose}
    puts $summary
    return [list $worst $total $hold]
}

# Boxes for the layout picture (flow/image.py), one per line: kind x1 y1 x2 y2
proc write_layout_boxes {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    set die [$block getDieArea]
    puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set kind [expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? "partial" : "blockage"}]
        puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        set name [$master getName]
        switch -glob -- $name {
            sky130_sram_*                           { set kind macro }
            *__tapvpwrvgnd_*                        { set kind tap }
            *__buf_* - *__clkbuf_* - *__dlygate*    { set kind buffer }
            *__sdlclkp_* - *__dlclkp_*              { set kind clock_gate }
            *__df* - *__sdf* - *__dl*               { set kind register }
            default                                 { set kind logic }
        }
        set box [$inst getBBox]
        puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        puts $out "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
    close $out
}
