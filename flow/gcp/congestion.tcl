# Global-route demand and resource of every routing cell, for flow/congestion_image.py

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/global_route.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$build_dir/global_route.odb has no global-route grid" }
set layers {met1 met2 met3 met4}
set xs [$grid getGridX]
set ys [$grid getGridY]

proc read_grid {grid layers column_count row_count} {
    set values {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        for {set column 0} {$column < $column_count} {incr column} {
            for {set row 0} {$row < $row_count} {incr row} {
                lappend values [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
            }
        }
    }
    return $values
}

# Stored grid
# The database keeps each cell's track count and its usage, and the usage
# counts blocked and held-back tracks as used.
set routed [read_grid $grid $layers [llength $xs] [llength $ys]]

# Blocked share
# An incremental pass with no routes loaded rewrites the grid with the
# blockages and layer adjustments alone. The database is not written back.
global_route -start_incremental
global_route -end_incremental
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $xs || [$grid getGridY] ne $ys} { error "the incremental pass changed the routing grid" }
set empty [read_grid $grid $layers [llength $xs] [llength $ys]]

# Resource and demand per layer
# A few met1 cells have a blocked share above their stored usage, so demand
# is clipped at zero.
set cell_count [expr {[llength $xs] * [llength $ys]}]
foreach name $layers { set total($name) {0 0} }
set index 0
foreach name $layers {
    for {set cell 0} {$cell < $cell_count} {incr cell} {
        lassign [lrange $routed $index [expr {$index + 1}]] capacity usage
        lassign [lrange $empty $index [expr {$index + 1}]] empty_capacity blocked
        if {$capacity != $empty_capacity} { error "$name cell $cell: capacity $capacity stored, $empty_capacity now" }
        set resource [expr {int($capacity - $blocked)}]
        set demand [expr {max(0, int($usage - $blocked))}]
        lappend cells($cell) $resource $demand
        lassign $total($name) resource_sum demand_sum
        set total($name) [list [expr {$resource_sum + $resource}] [expr {$demand_sum + $demand}]]
        incr index 2
    }
}

set demand_sum 0
foreach name $layers {
    lassign $total($name) resource demand
    puts [format "%-5s resource %8d  demand %8d" $name $resource $demand]
    incr demand_sum $demand
}
if {$demand_sum == 0} { error "no global-route demand in $build_dir/global_route.odb" }

# Cells, one row each
set die [$block getDieArea]
set out [open $build_dir/congestion.csv w]
set header {x_min y_min x_max y_max}
foreach name $layers { lappend header ${name}_resource ${name}_demand }
puts $out [join $header ,]
set cell 0
for {set column 0} {$column < [llength $xs]} {incr column} {
    set x_min [lindex $xs $column]
    set x_max [expr {$column + 1 < [llength $xs] ? [lindex $xs $column+1] : [$die xMax]}]
    for {set row 0} {$row < [llength $ys]} {incr row} {
        set y_min [lindex $ys $row]
        set y_max [expr {$row + 1 < [llength $ys] ? [lindex $ys $row+1] : [$die yMax]}]
        puts $out [join [list [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] {*}$cells($cell)] ,]
        incr cell
    }
}
close $out

# Die and macros for the picture
set out [open $build_dir/congestion.boxes w]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $out "macro [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $out
puts "wrote $build_dir/congestion.csv"
