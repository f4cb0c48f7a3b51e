# Spare cells of a gcp database: count, area, use, leakage and clock-pin power at tt
#
# GCP_SPARE_DB: database (default build/gcp/final.odb); GCP_SPARE_REPORT: report file.
# Power is read at tt with the clocks propagated and the tool's default
# activity: spare gates hold their tied inputs, so they draw leakage alone,
# and a spare flop's internal power is its clock pin's.

source flow/gcp/setup.tcl

set db [setting GCP_SPARE_DB $build_dir/final.odb]
set out [setting GCP_SPARE_REPORT $build_dir/spares_final.rpt]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_kit_libs { read_liberty $lib }
read_db $db
read_sdc $sdc(func)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} { error "$db holds no cells" }
set clocked [expr {[llength [get_cells -quiet core_clk_input]] > 0}]
if {$clocked} { set_propagated_clock [all_clocks] }

# Spares by cluster and master
set clusters {}
set kinds {}
set masters {}
set area 0.0
set spares {}
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c\d+)_} $name -> cluster]} continue
    set master [$inst getMaster]
    set short [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    lappend spares $name
    dict incr clusters $cluster
    dict incr masters $short
    dict set kinds $cluster $short [expr {[dict exists $kinds $cluster $short] ? [dict get $kinds $cluster $short] + 1 : 1}]
    set wired 0
    if {[$master findMTerm SCD] ne "NULL"} {
        set wired [expr {![string match {spare_*_lo} [[[$inst findITerm D] getNet] getName]]}]
    } elseif {$short ne "conb_1"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set wired 1 }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match {spare_*} [[$iterm getNet] getName]]} { set wired 1 }
        }
    }
    if {$wired} {
        dict lappend used $cluster "$name $short"
        dict set kinds $cluster $short [expr {[dict get $kinds $cluster $short] - 1}]
    }
}
if {[llength $spares] == 0} { error "$db holds no spare cell" }
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / 1e6}]

# Power of the spares
# report_power sums the listed cells; its total line is read.
proc power_line {cells} {
    sta::redirect_string_begin
    report_power -instances [get_cells $cells] -digits 6
    set text [sta::redirect_string_end]
    set total ""
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage sum cell]} {
            dict set total $cell [list $internal $switching $leakage $sum]
        }
    }
    if {[dict size $total] != [llength $cells]} { error "power report: [dict size $total] lines for [llength $cells] cells" }
    return $total
}
set powers [power_line $spares]
set leakage 0.0
set clock_pin 0.0
foreach {name figures} $powers {
    lassign $figures internal switching leak sum
    set leakage [expr {$leakage + $leak}]
    if {[string match {*sdfrtp*} $name]} { set clock_pin [expr {$clock_pin + $internal}] }
}

set report [open $out w]
puts $report "# gcp spare cells (scripts/spare_report.tcl) on $db"
puts $report [format "spares %d in %d clusters, area %.1f um2, %.3f%% of the core" \
    [llength $spares] [dict size $clusters] $area [expr {100 * $area / $core_area}]]
puts $report [format "leakage %.3f uW at tt, flop clock pins %.3f uW at tt and 78 MHz (%s)" \
    [expr {$leakage * 1e6}] [expr {$clock_pin * 1e6}] [expr {$clocked ? "propagated clocks" : "ideal clocks, before the tree"}]]
puts $report "masters:"
foreach short [lsort [dict keys $masters]] {
    puts $report [format "  %-16s %4d" $short [dict get $masters $short]]
}
puts $report "by cluster: spares wired, then the spares of each kind that remain"
set count 0
foreach cluster [lsort [dict keys $clusters]] {
    set list [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : {}}]
    incr count [llength $list]
    set left [lmap short [lsort [dict keys [dict get $kinds $cluster]]] {
        if {[dict get $kinds $cluster $short] == 0} continue
        set entry "$short [dict get $kinds $cluster $short]"
    }]
    puts $report [format "  %s wired %2d of %2d: %s" $cluster [llength $list] [dict get $clusters $cluster] \
        [join [lmap entry $list {lindex $entry 0}] " "]]
    puts $report "      left: [join $left {, }]"
}
puts $report "wired spares: $count"
close $report
puts "spare report: $out"
