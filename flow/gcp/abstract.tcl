# Abstract LEF of gcp for the top level

source flow/gcp/setup.tcl

read_db $build_dir/final.odb
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
