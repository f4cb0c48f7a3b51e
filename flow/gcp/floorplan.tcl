# Floorplan of gcp: outline, macros, rows, taps, pins and grid

source flow/gcp/setup.tcl
source flow/common.tcl

set_thread_count $threads
read_libraries
read_verilog [setting GCP_NETLIST $build_dir/synth.v]
link_design $design
set block [ord::get_db_block]

# Outline
# Fixed at RTL freeze. The routed design of run 06 held 2.870 mm2 of macros,
# cells and taps, 46.0% of this core at an aspect of 3:1 (the derivation is
# in the plan). Until the freeze the core came from the synthesised cell area
# grown 1.60 times at 46%, which gave the same outline, and that estimate is
# still printed for comparison.
set utilisation [setting GCP_UTILISATION 0.46]
set cell_growth [setting GCP_CELL_GROWTH 1.60]
set aspect 3.0
set row_height 2.72
set site_width 0.46
set die_margin 20.0

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($macro_area + $cell_area * $cell_growth) / $utilisation}]
set estimate_height [expr {sqrt($core_area / $aspect)}]
puts [format "estimate from synthesis: core %.2f x %.2f um (macros %.0f um2, cells %.0f um2, growth %.2f, utilisation %.2f)" \
    [expr {$estimate_height * $aspect}] $estimate_height $macro_area $cell_area $cell_growth $utilisation]
set core_width [setting GCP_CORE_WIDTH 4331.82]
set core_height [setting GCP_CORE_HEIGHT 1444.32]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "core %.2f x %.2f um" $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $flow_home/platforms/sky130hd/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Macro columns
# West to east: lanes 0 and 1 with their pattern tables, the four terrain
# banks, lanes 2 and 3, and the return buffer at the east end of the north
# row. Each column holds one macro of the north row and one of the south row.
set columns [list \
    [list $sram_pattern {gen_lane?0?.u_lane.u_pattern.u_macro} {gen_lane?1?.u_lane.u_pattern.u_macro}] \
    [list $sram_bank    {gen_bank?0?.u_bank.u_macro}           {gen_bank?2?.u_bank.u_macro}] \
    [list $sram_bank    {gen_bank?1?.u_bank.u_macro}           {gen_bank?3?.u_bank.u_macro}] \
    [list $sram_pattern {gen_lane?2?.u_lane.u_pattern.u_macro} {gen_lane?3?.u_lane.u_pattern.u_macro}] \
    [list $sram_bank    {u_decide.u_retbuf.u_macro}            {}] \
]

# The north row is R0 and the south row MX, so port 0 of every macro faces the
# centre channel and port 1 an edge channel. The return buffer is MX in the
# north row: its write port faces the ret_* pins and its read port the
# decision logic.
set north_orient R0
set south_orient MX
set flipped {u_decide.u_retbuf.u_macro}

# Every gap and both row ends share the free width of the north row equally.
# A gap carries the short-edge pins of both neighbours and the wrapped read
# data, so it is at least 60 um.
set edge_channel [expr {round([setting GCP_EDGE_CHANNEL 100.0] / $row_height) * $row_height}]
set min_gap 60.0
set min_margin 60.0
set macro_halo [setting GCP_MACRO_HALO 10.0]
set gcell 6.9

set widths {}
foreach column $columns {
    set master [[ord::get_db] findMaster [lindex $column 0]]
    lappend widths [microns [$master getWidth]]
}
set free [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
set share [expr {floor($free / ([llength $columns] + 1) / $site_width) * $site_width}]
if {$share < $min_gap || $share < $min_margin} {
    error [format "macro gaps of %.1f um are under %.0f um: widen the core" $share $min_gap]
}

set x [expr {$core_left + $share}]
foreach column $columns width $widths {
    lassign $column master north south
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    set north_y [expr {$core_top - $edge_channel - $height}]
    set south_y [expr {$core_bottom + $edge_channel}]

    # The edges that face the centre channel carry the busiest pins (port 0
    # of every macro). They are put on a line of the global router's 6.9 um
    # grid, because a grid cell that a macro edge cuts keeps almost none of its
    # horizontal capacity (capacity 0 to 2 on the first run, r05).
    set north_y [expr {floor($north_y / $gcell) * $gcell}]
    set south_y [expr {ceil(($south_y + $height) / $gcell) * $gcell - $height}]
    set north_y [expr {round($north_y / 0.005) * 0.005}]
    set south_y [expr {round($south_y / 0.005) * 0.005}]
    foreach pattern [list $north $south] y [list $north_y $south_y] orient [list $north_orient $south_orient] {
        if {$pattern eq ""} continue
        if {$pattern in $flipped} { set orient [expr {$orient eq "R0" ? "MX" : "R0"}] }
        set inst [find_instance $master $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
    set x [expr {$x + $width + $share}]
}
puts [format "macro gaps and row-end margins %.2f um" $share]

# Every macro of the design must have been placed by the rules above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# Keep-outs
# A halo around every macro keeps cells off its pin access.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $macro_halo}]
    set bottom [expr {[microns [$box yMin]] - $macro_halo}]
    set right [expr {[microns [$box xMax]] + $macro_halo}]
    set top [expr {[microns [$box yMax]] + $macro_halo}]
    create_blockage -region [list $left $bottom $right $top]
}

# Rows and taps
# Rows are cut round the macros with the same halo, and any piece narrower
# than a tap pitch is dropped, since a short row beside a macro gets no tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30
tapcell -distance 14 -tapcell_master $tap_cell

# Beside the port-0 pins of the terrain banks, where the read data leave for
# the crossbar, global placement keeps cells out of a 25 um strip beyond the
# halo. The first run overflowed there (r05), with the crossbar logic packed
# against the pin rows. The strips are soft, so legalisation and repair may
# still use them, and they come after the rows, which would otherwise be cut
# under them. A partial blockage (half density) took the rows with it, and
# legalisation failed on every tap inside it.
set pin_strip 25.0
foreach inst [find_instances $sram_bank {gen_bank*}] {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set top [expr {[microns [$box yMin]] - $macro_halo}]
        set bottom [expr {$top - $pin_strip}]
    } else {
        set bottom [expr {[microns [$box yMax]] + $macro_halo}]
        set top [expr {$bottom + $pin_strip}]
    }
    create_blockage -region [list $left $bottom $right $top] -soft
}

# Pins
# Interfaces sit on the side that faces their neighbour: measured returns over
# the return buffer, the output below the decision logic, descriptor and tile
# fill west, ring and scan east, and the core clock and reset south of the
# middle of the core.
set retbuf [[find_instance $sram_bank {u_decide.u_retbuf.u_macro}] getBBox]
set retbuf_left [microns [$retbuf xMin]]
set retbuf_right [microns [$retbuf xMax]]
set middle [expr {($core_left + $core_right) / 2}]

set_io_pin_constraint -pin_names {ret_*} -region top:$retbuf_left-$retbuf_right
set_io_pin_constraint -pin_names {out_*} -region bottom:$retbuf_left-$retbuf_right
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names {desc_* fill_*} -region left:*
set_io_pin_constraint -pin_names {ring_* scan_*} -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# Power grid
source flow/gcp/grid.tcl

write_db $build_dir/floorplan.odb
