# Synthesis to sky130_fd_sc_hd at the slow corner (yosys -c flow/synth.tcl)

yosys -import
source flow/gcp/setup.tcl

set rtl_files [setting GCP_RTL ""]
if {$rtl_files eq ""} { error "GCP_RTL names no RTL file" }
set netlist [setting GCP_NETLIST $build_dir/synth.v]
set report_dir [file dirname $netlist]
file mkdir $report_dir

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Libraries and RTL
read_liberty -lib $slow_cell_lib
foreach lib $sram_kit_libs { read_liberty -lib $lib }
read_slang {*}$rtl_files --top $design -G LANES=$lanes
hierarchy -check -top $design

# Assertions and prints serve simulation only.
chformal -remove
delete t:\$print

# Generic synthesis
# Multipliers become Booth-encoded trees, and every carry chain a Kogge-Stone
# prefix network: a ripple-carry adder of 32 bits alone is about 6 ns at ss.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register names
# Every register bit is named after the RTL signal it drives (acc_q[3]_reg),
# so equivalence and scan reports can match it by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DLATCH*_
opt_clean

# Technology mapping
# ABC maps for delay and then sizes and buffers by the Liberty tables. Its
# stock area-oriented script left 16x16 multiply-adds 4 ns slower at ss.
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
abc -liberty $slow_cell_lib -script [setting GCP_ABC_SCRIPT flow/abc.script] {*}$dont_use_args
opt_clean -purge
setundef -zero
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_buffer A X
opt_clean -purge
check -assert -mapped

# Reports and netlist
tee -q -o $report_dir/synth_stat.rpt stat -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Cell count
# The planned size counts logic cells, registers and clock gates included,
# without buffers, ties and macros.
set stat [open $report_dir/synth_stat.rpt]
set groups {logic 0 register 0 clock_gate 0 buffer 0 tie 0 macro 0}
set area 0.0
while {[gets $stat line] >= 0} {
    regexp {Chip area for module .*: ([0-9.]+)} $line -> area
    if {![regexp {^\s+(\d+)\s+\S+\s+(sky130_\S+)$} $line -> count master]} continue
    switch -glob -- $master {
        sky130_sram_*                                           { set group macro }
        *__buf_* - *__clkbuf_* - *__bufbuf_*                    { set group buffer }
        *__conb_*                                               { set group tie }
        *__sdlclkp_* - *__dlclkp_*                              { set group clock_gate }
        *__df* - *__sdf* - *__dl*                               { set group register }
        default                                                 { set group logic }
    }
    dict incr groups $group $count
}
close $stat
set planned [expr {[dict get $groups logic] + [dict get $groups register] + [dict get $groups clock_gate]}]
if {$planned == 0} { error "no cell counted in $report_dir/synth_stat.rpt" }

set report [open $report_dir/synth_cells.rpt w]
puts $report [format "%-34s %s" "LANES" $lanes]
puts $report [format "%-34s %d" "cells (without buffers and ties)" $planned]
dict for {group count} $groups { puts $report [format "  %-32s %d" $group $count] }
puts $report [format "%-34s %.0f" "standard-cell area (um2)" $area]
close $report
puts [exec cat $report_dir/synth_cells.rpt]
