source flow/lib/flow.tcl
source flow/dla_pair/setup.tcl
flow_open 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run the full height and are the partition's supply pins,
# where the top's TopMetal2 straps land.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# LANE BUFFER GRID
# The macros' supplies are upright Metal4 pins (VDD!, VDDARRAY!, VSS!), which
# the core grid never reaches, so Metal5 straps cross them.
define_pdn_grid -name lane_buffers -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid lane_buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid lane_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid lane_buffers -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
flow_check_supplies
flow_save 2_power
