# Clock trees of gcp, then timing repair with the port budgets of the built tree

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $build_dir/place.odb
read_sdc $sdc(func)
set block [ord::get_db_block]

# A tie cell, and an and2_0 beside a sdfrbp_1 (run 07 at 2621.16, 659.73),
# break npc.2, so they keep a site free on each side in every legalisation.
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# SRAM pins
source flow/gcp/macro_buffers.tcl
buffer_macro_pins $sram_masters sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 150 sky130_fd_sc_hd__buf_8
step sram_pin_buffers

# Clock inputs
# Each clock port drives a single buf_16 beside its pin, so the port sees one
# short net and the tree starts at the pin. The buffer is no clkbuf, because
# the tree builder leaves alone a net that one of its own buffer cells
# already drives (CTS-0105).
set roots {}
set inputs {}
foreach port {core_clk ring_clk} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_16 -location [list $x $y] \
        -buffer_name ${port}_input -net_name ${port}_input_net
    set input [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lappend inputs $input
    lappend roots [[$input findITerm X] getNet]
}
detailed_placement

# The tree builder moves a root's driver to the middle of its sinks, which
# leaves the port driving a 0.7 mm wire, so the input buffers are put back
# at their pins after it.
set input_locations [lmap input $inputs {$input getLocation}]

# Local clock drivers
# Every register hangs two local drivers below the trunk: a clkbuf_4 for at
# most 12 registers within 45 um, and above it a copy of its clock gate or,
# for free registers, a clkbuf_4, each driving at most 8 leaf buffers within
# 150 um (the clock plan). SRAM clock pins hang on their own clock gate or a
# clkbuf_4 beside the pin, in the free registers' groups.
source flow/gcp/clock_gates.tcl
set cluster_size [setting GCP_CLOCK_CLUSTER_SIZE 12]
set cluster_diameter [setting GCP_CLOCK_CLUSTER_DIAMETER 45]
set group_size [setting GCP_CLOCK_GROUP_SIZE 8]
set group_diameter [setting GCP_CLOCK_GROUP_DIAMETER 150]
build_local_drivers $roots $cluster_size $cluster_diameter $group_size $group_diameter
detailed_placement
step local_clock_drivers

# Trunk
# The tree builder buffers only the nets from the clock inputs to the group
# drivers, whose input pins are its sinks. The nets below them stay as they
# are.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -no_insertion_delay -clk_nets [lmap root $roots {$root getName}]
step clock_tree_synthesis

foreach input $inputs location $input_locations {
    $input setLocation {*}$location
    $input setPlacementStatus PLACED
}

# Long tree nets get buffered before legalisation.
repair_clock_nets
detailed_placement
step detailed_placement

# Terrain bank clocks
# A bank's read data have half a cycle to the C3 registers from its falling
# edge, while its address and write paths have a whole cycle and over 1.3 ns
# to spare at ss (run 12). Each bank's clock drivers therefore hang
# GCP_BANK_CLOCK_LEVELS levels up the tree, about 0.4 ns a level at ss ahead
# of the registers, and the delay padding below leaves them alone. A group
# driver left without loads is removed.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
set bank_clock_buffers {}
set levels [setting GCP_BANK_CLOCK_LEVELS 1]
foreach bank [find_instances $sram_bank {gen_bank*}] {
    foreach pin {clk0 clk1} {
        set buffer [net_driver [[$bank findITerm $pin] getNet]]
        lappend bank_clock_buffers [$buffer getName]
        for {set level 0} {$level < $levels} {incr level} {
            set input [$buffer findITerm [clock_input $buffer]]
            set leaf [net_driver [$input getNet]]
            if {$leaf eq "NULL" || ![string match *clkbuf* [[$leaf getMaster] getName]]} break
            set leaf_net [$input getNet]
            $input disconnect
            $input connect [[$leaf findITerm A] getNet]
            if {[llength [$leaf_net getITerms]] == 1} {
                puts "bank clocks: [$leaf getName] has no loads left and is removed"
                set ::group_drivers [lsearch -all -inline -exact -not $::group_drivers [$leaf getName]]
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $leaf_net
            }
        }
    }
}
puts "bank clocks: [llength $bank_clock_buffers] buffers $levels level(s) up the tree"
step bank_clocks

# The copies of a clock gate share its enable and test enable nets, which
# then need buffers. This runs once the tree exists, since a repair ahead of
# the tree builder buffers the trunk's own net (run 08). scan_en is left
# free, so that its nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
step enable_nets

# Port budgets follow the tree
# With the tree built, the SDC's at_mean_arrival gives each clock a reference
# pin at its registers' mean arrival, so the budgets are read again.
set ::clock_tree_built 1
read_sdc $sdc(func)
estimate_parasitics -placement
step port_budgets

# Groups more than 0.12 ns ahead of their clock's mean get a delay cell, and
# SRAM clock drivers more than 0.33 ns ahead.
pad_early_drivers 0.12 0.33 $bank_clock_buffers
detailed_placement
estimate_parasitics -placement
step early_drivers

report_clock_arrivals $build_dir/clock_arrivals.rpt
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
