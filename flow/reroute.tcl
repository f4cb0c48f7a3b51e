# Routing procedures for the stages that change a routed database

# Detailed routing on a routed database
# A pin without an access point (DRT-1231) can stop the router on a net that
# no change touched. That net loses its wires too and the router runs again,
# at most five times. The pin is read from the stage's log, because the
# error's own text names only the message.
proc detailed_route_with_retries {route_args log} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} return
        puts "detailed route stopped: $message"
        if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -50 $log] -> pin]} {
            error "detailed route: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "detailed route: no instance for $pin" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "DRT-1231 on $pin: [$net getName] is routed again"
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
    }
}

# Antennas left after routing get diodes and the touched nets are routed
# again, at most three times.
proc antenna_rounds {route_args report} {
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas -iterations 1 -ratio_margin 30
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $report
}
