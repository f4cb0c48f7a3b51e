# Buffers at the SRAM pins
#
# An SRAM output is a weak driver, and its net crosses the channel to the
# crossbar or a lane. Each output pin gets a buffer just outside the pin, so
# the macro drives a few microns of wire. An input whose driver is far away
# gets a buffer beside the pin as well. The long wire then ends on a standard
# cell's gate, which the antenna rule allows with a diode, and only a short
# wire reaches the macro's own gate. Every address and mask pin that
# switches gets its own stronger buffer beside it, whatever the distance,
# since those pins are held to sram_pin_slew. Where placement's repair has
# already given the pin a buffer of its own, that buffer moves beside the
# pin and takes the stronger cell, so the path gains no stage (a second
# buffer costs about 0.2 ns at ss, on bank address paths that have little
# to spare).

# Location just outside the macro edge that holds the pin
proc beside_pin {iterm offset} {
    set inst [$iterm getInst]
    set macro [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [dbu $offset]
    set edges [list \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap}] $y] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y] \
        [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap}]] \
        [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]]]
    set best Inf
    foreach {distance point} $edges {
        if {$distance < $best} { set best $distance; set location $point }
    }
    return [lmap value $location {microns $value}]
}

proc driver_distance {net iterm} {
    set pin [$iterm getBBox]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set box [[$other getInst] getBBox]
        return [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
                             + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
    }
    return 0
}

proc driven_by_tie {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [[ord::get_db] findMaster $::tie_cell]} { return 1 }
    }
    return 0
}

proc buffer_macro_pins {masters output_cell input_cell input_reach address_cell} {
    set outputs 0
    set inputs 0
    set addresses 0
    set moved 0
    regexp {_([0-9]+)$} $address_cell -> address_drive
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match clk* $pin]} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] < 2} continue
                incr outputs
                insert_buffer -net [$net getName] -buffer_cell $output_cell \
                    -location [beside_pin $iterm 2.0] \
                    -buffer_name sram_output_$outputs -net_name sram_output_net_$outputs
            } elseif {[regexp {^(addr|wmask)\d} $pin]} {
                if {[driven_by_tie $net]} continue
                incr addresses
                set driver [$net getFirstOutput]
                if {[llength [$net getITerms]] == 2 && $driver ne "NULL"
                    && [regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive]} {
                    set buffer [$driver getInst]
                    lassign [beside_pin $iterm 2.0] x y
                    $buffer setLocation [dbu $x] [dbu $y]
                    if {$drive < $address_drive} { replace_cell [$buffer getName] $address_cell }
                    incr moved
                    continue
                }
                insert_buffer -load_pins [get_pins "$name/$pin"] -buffer_cell $address_cell \
                    -location [beside_pin $iterm 2.0] \
                    -buffer_name sram_address_$addresses -net_name sram_address_net_$addresses
            } elseif {[driver_distance $net $iterm] > $input_reach} {
                incr inputs
                insert_buffer -load_pins [get_pins "$name/$pin"] -buffer_cell $input_cell \
                    -location [beside_pin $iterm 2.0] \
                    -buffer_name sram_input_$inputs -net_name sram_input_net_$inputs
            }
        }
    }
    puts "SRAM pin buffers: $outputs outputs, $inputs inputs, $addresses address and mask pins ($moved of them by moving their own buffer)"
}
