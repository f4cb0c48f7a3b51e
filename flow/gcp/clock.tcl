# Clock-tree settings of gcp, for the clock stage after placement

# Tree cells
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 60

# Clock nets stay on met3 and met4, like every signal below met5.
set clock_wire_layer met3

# Port budgets follow the built tree: once the tree exists, the stage sets
# ::clock_tree_built and reads both modes' SDC again, so at_mean_arrival gives
# the reference register of each clock before timing repair.
set clock_modes {func shift}
