# Node detailed routing
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
source $::env(NODE_FLOW)/clock_routes.tcl
source $::env(NODE_FLOW)/access_points.tcl
stage_start 5_2_route

read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)

# Route at most 24 iterations, so that a node that global routing left with overflow
# still reaches its final database, and the markers left stand in the sign-off
set_propagated_clock [all_clocks]
clear_access_points

# Route with the held clock nets set aside (route_beside_held), then release them
# A report of the markers every ROUTE_DRC_STEP iterations (8 by default; 1 to map a
# slow convergence while the router runs)
set markers [route_beside_held [held_nets] [report_dir]/5_2_route_drc.rpt]
puts "5_2_route: $markers routing markers left"
# The antenna check took 35 minutes on the node (run N18): it runs on the written
# database in a stage of its own (antennas.tcl), beside the final stage
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_checkpoint 5_2_route.odb
