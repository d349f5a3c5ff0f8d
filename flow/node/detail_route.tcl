# Node detailed routing
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
source $::env(NODE_FLOW)/clock_routes.tcl
stage_start 5_2_route

read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)

# Route at most 24 iterations, so that a node that global routing left with overflow
# still reaches its final database, and the markers left stand in the sign-off
set_propagated_clock [all_clocks]

# Set the held clock nets' guides and wires aside while routing
# Detailed routing reads the guides of special nets too, and stopped on every held
# net's (DRT-0218, run N31). When it ends it writes every net's wiring back, which
# left the held nets of N31 without their own routing, so their wires are detached
# for the while. The repair stage's incremental routing wants the guides back.
set held [held_nets]
set held_guides {}
set held_wires {}
foreach net $held {
  foreach guide [$net getGuides] {
    lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  set wire [$net getWire]
  $wire detach
  lappend held_wires $net $wire
}

# A report of the markers every ROUTE_DRC_STEP iterations (8 by default; 1 to map a
# slow convergence while the router runs)
set drc_step [expr {[info exists ::env(ROUTE_DRC_STEP)] ? $::env(ROUTE_DRC_STEP) : 8}]
detailed_route -output_drc [report_dir]/5_2_route_drc.rpt \
  -droute_end_iter 24 -drc_report_iter_step $drc_step -verbose 1
puts "5_2_route: [detailed_route_num_drvs] routing markers left"
# Release the held clock nets as ordinary routed nets, with their wires and guides
foreach {net wire} $held_wires {
  if {[$net getWire] ne "NULL"} {
    error "held clock net [$net getName] was given a wire by detailed routing"
  }
  $wire attach $net
}
release_routes $held
foreach entry $held_guides {
  lassign $entry net layer via_layer box congested
  odb::dbGuide_create $net $layer $via_layer $box $congested
}
# The antenna check took 35 minutes on the node (run N18): it runs on the written
# database in a stage of its own (antennas.tcl), beside the final stage
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_checkpoint 5_2_route.odb
