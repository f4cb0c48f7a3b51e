# Clock-gating check of each enable at ss, at one stage of a build
# (openroad -exit -no_init scripts/gating_report.tcl)
#
# GCP_GATING_DB     the stage's database
# GCP_GATING_SPEF   its extraction at ss; without it the stage is timed on
#                   placement estimates
# GCP_GATING_STAGE  the stage's name in the report
# GCP_GATING_OUT    the file that the table is written to
#
# Copies of one clock gate share its enable, so each gate of the netlist is
# one row: its copies, and the worst setup slack of the gating check over
# them. A gate whose check has no timing fails the report.

source flow/gcp/setup.tcl
source flow/common.tcl

set db [setting GCP_GATING_DB ""]
set spef [setting GCP_GATING_SPEF ""]
set stage [setting GCP_GATING_STAGE ""]
set out_file [setting GCP_GATING_OUT ""]
if {$db eq "" || $stage eq "" || $out_file eq ""} { error "gating_report: GCP_GATING_DB, GCP_GATING_STAGE and GCP_GATING_OUT must be set" }
if {![file exists $db]} { error "gating_report: $db is missing" }
open_stage $db
set ::clock_tree_built 1
read_sdc $sdc(func)
if {$spef eq ""} {
    estimate_parasitics -placement
    set source "placement estimates"
} else {
    if {![file exists $spef]} { error "gating_report: $spef is missing" }
    read_spef -corner ss $spef
    set source "extraction [file tail $spef]"
}

# Copies are named after their gate with _N appended.
set gates [dict create]
foreach inst [get_cells -hierarchical *] {
    if {![string match *sdlclkp* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set pin [get_pins $name/GATE]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || abs($setup) > 1e6} { error "gating_report: $name/GATE has no gating check" }
    regsub {(u_icg)_\d+$} $name {\1} gate
    if {[dict exists $gates $gate]} {
        lassign [dict get $gates $gate] copies worst
        dict set gates $gate [list [incr copies] [expr {min($worst, $setup)}]]
    } else {
        dict set gates $gate [list 1 $setup]
    }
}
if {[dict size $gates] == 0} { error "gating_report: no clock gate found" }

set rows {}
dict for {gate figures} $gates { lappend rows [list $gate {*}$figures] }
set out [open $out_file w]
puts $out [format "%s: clock-gating checks at ss (%s), %d gates" $stage $source [llength $rows]]
puts $out [format "%-56s %6s %10s" gate copies "setup ns"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row gate copies setup
    puts $out [format "%-56s %6d %+10.3f" $gate $copies $setup]
}
close $out
puts "gating_report: [llength $rows] gates, worst setup [format %+.3f [lindex [lsort -real -index 2 $rows] 0 2]] ns"
