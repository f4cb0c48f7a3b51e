# Finishing of gcp: filler cells, final database, DEF and netlists

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage [setting GCP_FINISH_DB $build_dir/fix.odb]

# Boxes for the layout picture, before the fill covers the rows
write_layout_boxes $build_dir/final.boxes

# Filler cells
# Decap went in ahead of detailed routing. Only plain fill goes in now,
# because a decap cell has li1 over most of its area, which the router never
# saw.
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose
step filler_placement

# Supplies of the filler cells
global_connect

# Database and DEF
write_db $build_dir/final.odb
write_def $build_dir/final.def
step write_db

# Netlists
# final.v is the gate netlist, without taps, decap and fill. final_pg.v keeps
# every cell with its supply pins, for LVS.
set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
report_design_area
step write_verilog
