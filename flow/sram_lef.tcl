# Run-time copy of an SRAM LEF with a gate area on every input (tclsh flow/sram_lef.tcl KIT_LEF COPY)
#
# The kit's LEF gives its pins no antenna values, so check_antennas passes nets
# into the macro that break the rule in the GDS. Each input gets the gate area
# of a small cell input (0.06 um2), which lets the router's repair see them.

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set added 0
set lines {}
set layer ""
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        regexp {^(\s*)} $line -> indent
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {[string first ANTENNA $text] >= 0} { error "$source: the view already has antenna values" }
if {$added == 0} { error "$source: no input pin found" }

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "$target: gate area on $added inputs"
