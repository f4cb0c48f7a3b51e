# Power grid of gcp

# Supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Standard-cell grid
# met1 rails, met4 straps over the cells and met5 straps over the whole
# block. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each SRAM's vccd1 and vssd1 rings run on met4 down its short edges, where
# the met5 straps cross them.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
