# Placement of gcp: scan insertion, global placement, repair and legalisation

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/floorplan.odb
read_sdc $sdc(func)
set block [ord::get_db_block]

# Scan flops
# Every register becomes a scan flop. The swap takes the two-output reset flop
# for every reset register, so those go back to the one-output cell wherever
# the inverted output is unused.
scan_replace
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdfrbp_(\d+)$} [[$inst getMaster] getName] -> drive]} continue
    if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_$drive]
    incr swapped
}
puts "$swapped reset scan flops back to sdfrtp"
step scan_replace

# Ties
# Synthesis leaves one tie cell for each value, wired across the block to
# the SRAM masks and every other constant input. Each load gets its own tie,
# which global placement then puts beside it.
repair_tie_fanout $tie_cell/HI
repair_tie_fanout $tie_cell/LO
step repair_tie_fanout

# Global placement
set density [setting GCP_PLACE_DENSITY 0.55]
global_placement -timing_driven -density $density
step global_placement
write_db $build_dir/global_place.odb

# Spare cells
source flow/gcp/spares.tcl
step spares

# Scan chains
# The RTL ties scan_out low until the chains exist. The tie's buffers go, and
# the tie too once it drives nothing (after the tie repair it may drive the
# port directly), so the last register of each chain can drive its port.
set ties {}
foreach term [$block getBTerms] {
    if {![string match {scan_out*} [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match {*__buf_*} [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            foreach tie [$input getITerms] { if {[$tie isOutputSignal]} { lappend ties [[$tie getInst] getName] } }
            odb::dbInst_destroy $driver
        } elseif {[string match {*__conb_*} [[$driver getMaster] getName]]} {
            lappend ties [$driver getName]
        }
    }
}

# The ties go in order of name. A handle's text holds its address, and the
# order in which cells are destroyed decides the ids of the cells made after
# them, which the router's order follows (run 13 and its repeat build
# differed so from here on).
foreach name [lsort -unique $ties] {
    set tie [$block findInst $name]
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
}
# Four chains, stitched by location, with the ring_clk registers at the end
# of one chain behind a lockup latch
source flow/gcp/scan.tcl
step scan_chains

# Electrical repair
# The functional SDC holds scan_en and scan_mode constant, and the repair
# skips constant nets, so both are freed while ports and nets are buffered:
# scan_en alone drives every scan register.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
step repair_design

# Legalisation
# conb_1 beside some cells breaks npc.2, so it keeps one site clear each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
step detailed_placement

# Supplies of the cells added since the floorplan
global_connect

# Reports
estimate_parasitics -placement
report_stage_timing place $build_dir
report_design_area
write_db $build_dir/place.odb
write_layout_boxes $build_dir/place.boxes
