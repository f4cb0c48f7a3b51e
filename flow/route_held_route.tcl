# Routing of the listed nets in the scratch database of flow/route_held.py

source flow/gcp/setup.tcl
source flow/common.tcl

set work $::env(ROUTE_HELD_DIR)
set drc_report $::env(ROUTE_HELD_DRC)
set antenna_report $::env(ROUTE_HELD_ANTENNAS)
set diode $::env(ROUTE_HELD_DIODE)
set_thread_count $::env(ROUTE_HELD_THREADS)
foreach lef $::env(ROUTE_HELD_LEFS) { read_lef $lef }
read_def $work/held.def
set block [ord::get_db_block]
step read_def

set channel [open $work/routed_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the scratch database" }
    if {[$net isSpecial] || [$net getWire] ne "NULL"} { error "net $name is held or has wires" }
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} { incr held }
}
puts "route_held: [llength $names] nets to route, $held held"

# Routing settings of the global routing stage
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

pin_access
step pin_access
global_route -verbose -congestion_report_file $work/congestion.rpt
step global_route

# Violations left by the router
# A held wire can sit where the router needs a changed net's pin access, and
# the router cannot move it. Such violations stop the session, with the nets
# that they involve in blocking.txt, so that the next attempt can route the
# held ones too.
set route_args [list -output_drc $drc_report -verbose 1]
set release_reach 1.5
if {$::env(ROUTE_HELD_END_ITER) ne ""} { lappend route_args -droute_end_iter $::env(ROUTE_HELD_END_ITER) }
proc route_clean {} {
    detailed_route {*}$::route_args
    set channel [open $::drc_report]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0} return
    set nets {}
    foreach source [regexp -all -inline {net:\S+} $text] { dict set nets [string range $source 4 end] 1 }

    # Held nets near a violation are released too. Releasing only the two
    # nets that the report names found a new neighbour at the same pin in
    # each of four attempts (first round of run 13).
    set boxes {}
    set reach [expr {round($::release_reach * [$::block getDbUnitsPerMicron])}]
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        set dbu [$::block getDbUnitsPerMicron]
        lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
            [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                foreach area $boxes {
                    lassign $area x1 y1 x2 y2
                    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                        dict set nets [$net getName] 1
                    }
                }
            }
        }
    }
    set channel [open $::work/blocking.txt w]
    puts $channel [join [dict keys $nets] \n]
    close $channel
    error "route_held: $count violations left by the router, nets in $::work/blocking.txt"
}
file delete $work/blocking.txt
route_clean
step detailed_route

# Antennas
# Diodes are placed with every other cell locked, so that no held wire loses
# its pin. Only the routed nets have wires, so the checker sees only them.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
set cells [llength [$block getInsts]]
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
# Without a diode (a metal-only change) the violations are left for the
# caller, which wires spare diodes to their nets.
set rounds 0
while {$diode ne "" && [check_antennas] && $rounds < 3} {
    repair_antennas $diode -iterations 1 -ratio_margin 30
    route_clean
    incr rounds
    step "antenna round $rounds"
}
set antennas [check_antennas -report_file $antenna_report]
foreach inst $placed { $inst setPlacementStatus PLACED }
set diodes [expr {[llength [$block getInsts]] - $cells}]

# The repair leaves its diodes FIRM. They are given the status of the
# flow's other diodes.
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

set channel [open $work/route_summary.txt w]
puts $channel "diodes $diodes"
puts $channel "antenna_rounds $rounds"
puts $channel "antenna_violations $antennas"
close $channel
write_def $work/routed.def
step write_def
