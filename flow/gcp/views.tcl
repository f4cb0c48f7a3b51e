# Timing views of gcp at one corner (GCP_CORNER=ss_100C_1v60 or ff_n40C_1v95)

source flow/gcp/setup.tcl
source flow/common.tcl

# One corner a session
# With both corners loaded, the fast model takes the slow clock-to-output and
# hides hold misses at the top.
set corner [setting GCP_CORNER $slow_corner]
set corners [dict create $slow_corner [list $slow_cell_lib max] $fast_corner [list $fast_cell_lib min]]
if {![dict exists $corners $corner]} { error "GCP_CORNER is $corner, not one of [dict keys $corners]" }
lassign [dict get $corners $corner] cell_lib rc_corner
set views_dir $build_dir/views
file mkdir $views_dir

set_thread_count $threads
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/final.odb
step read_db

# Parasitics from the kit's rules
set rc_rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $rc_rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
step extract_parasitics

# Functional constraints on the built tree
# The port budgets follow the clock arrival, so the SDC is read on the
# parasitics, and the SPEF again after the SDC's loads. Its driving cells are
# left out: write_timing_model would count each into every arc of its port,
# the clock's too, while the top times its own drivers into these pins.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc(func)
read_spef $views_dir/${design}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Liberty model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
step write_timing_model
