# Netlist of a stage's database for the ECO engine, without fill, decap and taps

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage $::env(GCP_NETLIST_DB)
set removed {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} { lappend removed [$master getName] }
}
write_verilog -remove_cells $removed $::env(GCP_NETLIST_OUT)
