# Run-time copy of an SRAM Liberty with the block's own limit on address and mask pins (tclsh flow/sram_lib.tcl KIT_LIB COPY)
#
# The kit's view limits address and mask pins to 0.04 ns, which no cell meets
# at ss, and repair_design then stops (RSZ-0090). The copy holds them to
# sram_pin_slew of the block settings instead.

source [file join [file dirname [info script]] gcp setup.tcl]

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set replaced 0
set lines {}
set group ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*(bus|pin)\s*\(\s*(\w+)} $line -> kind name]} { set group $name }
    if {[regexp {^(\s*max_transition\s*:\s*)0\.04\s*;} $line -> head]} {
        if {![regexp {^(addr|wmask)\d$} $group]} { error "$source: 0.04 ns limit on $group, which is no address or mask pin" }
        incr replaced
        set line "$head$sram_pin_slew ;"
    }
    lappend lines $line
}
if {$replaced == 0} { error "$source: no 0.04 ns pin limit found, so the view has changed" }

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "$target: $replaced buses held to $sram_pin_slew ns in place of 0.04 ns"
