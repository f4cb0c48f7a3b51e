# Clock trees of gcp, then timing repair with the port budgets of the built tree

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/place.odb
read_sdc $sdc(func)
set block [ord::get_db_block]

# Tree cells
# Both trees run through the clock gates to the registers and to the clk0 and
# clk1 pins of the nine SRAMs. Sinks are clustered by place, so a leaf buffer
# drives registers of one neighbourhood.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# Clock inputs
# Each clock port drives a single buf_16 beside its pin, so the port sees one
# short net and the tree starts at the pin. On the first run the port itself
# drove the root nets across the block (1.7 ns, 2.3 ns slew at ss, r05). The
# buffer is no clkbuf, because the tree builder leaves alone a net that one
# of its own buffer cells already drives (CTS-0105).
set clock_input_buffer sky130_fd_sc_hd__buf_16
foreach port {core_clk ring_clk} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    insert_buffer -net $port -buffer_cell $clock_input_buffer -location [list $x $y] \
        -buffer_name ${port}_input -net_name ${port}_input
}
detailed_placement

set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -no_insertion_delay
step clock_tree_synthesis

# Long tree nets get buffered before legalisation.
repair_clock_nets
detailed_placement
step detailed_placement

# Port budgets follow the tree
# With the tree built, the SDC's at_mean_arrival gives each clock a reference
# pin at its registers' mean arrival, so the budgets are read again.
set ::clock_tree_built 1
read_sdc $sdc(func)
estimate_parasitics -placement
step port_budgets

# SRAM clock pins
# The tree builder hangs the SRAM clock pins near the root, about 3 ns ahead
# of the registers behind the clock gates (r05). Each pin gets clock delay
# cells on its own branch until it arrives within 0.3 ns of the mean arrival
# of the core_clk registers at ss.
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set register_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match *u_macro* [get_full_name $pin]]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "core_clk registers: %d, mean arrival %.3f ns at ss" [llength $register_arrivals] $mean_arrival]

set delay_cells 0
foreach inst [concat [find_instances $sram_bank *] [find_instances $sram_pattern *]] {
    foreach port {clk0 clk1} {
        set pin [get_pins "[string map {\\ {}} [$inst getName]]/$port"]
        set count 0
        while {[get_property $pin arrival_max_rise] < $mean_arrival - 0.3 && $count < 20} {
            incr count
            incr delay_cells
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -buffer_name clock_delay_$delay_cells -net_name clock_delay_$delay_cells
            estimate_parasitics -placement
        }
        puts [format "%s/%s: %d delay cells, arrival %.3f ns" [$inst getName] $port $count [get_property $pin arrival_max_rise]]
    }
}
detailed_placement
estimate_parasitics -placement
step sram_clocks

tee -file $build_dir/clock_skew.rpt -quiet {report_clock_skew -digits 3}
tee -file $build_dir/clock_skew.rpt -quiet -append {report_clock_latency -digits 3}
report_stage_timing clock_tree $build_dir
step reports_before_repair

# Setup repair, then hold
# Hold is repaired with scan_en free, so the shift paths from each register's
# Q to the next one's scan input get their delay as well. The margin covers
# the difference between estimated and extracted wires at ff.
set setup_margin [setting GCP_SETUP_MARGIN 0.1]
set hold_margin [setting GCP_HOLD_MARGIN 0.1]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
step repair_setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
step repair_hold

detailed_placement
check_placement -verbose
global_connect
step legalisation

estimate_parasitics -placement
report_stage_timing clock $build_dir
report_design_area
write_db $build_dir/clock.odb
write_layout_boxes $build_dir/clock.boxes
