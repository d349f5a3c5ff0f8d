# Node global routing and repair
set node_corners {ss ff}
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
source $::env(NODE_FLOW)/clock_routes.tcl
source $::env(NODE_FLOW)/capacity.tcl
stage_start 5_1_grt

read_db $::env(BUILD_DIR)/4_1_clocks.odb
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)
node_clock_layers $::env(NODE_TOP_LAYER)
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_platform_dont_use

# Route the clock nets at default width and spacing
# With the tree's non-default rules, the router released them one net per round of
# ten congestion iterations, and after 15 rounds over two hours it had not finished.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "released the non-default rule of $released nets"

# Route globally, repair on the routed estimates, and route again from scratch
# As at the clock tree, setup repair keeps the repeaters (taking them out left
# wires of 400 ps in run N16), and hold repair may add buffers up to 40% of the
# cells, most of them on scan-in pins. The incremental reroute after repair
# stopped with GRT-0228 (an edge usage of 65535 in the row channel, run N18), so
# the repaired placement is routed again in full.
# Resistance-aware routing keeps the long hub-to-lane nets off the thin lower layers.
proc route_node_globally {report} {
  global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion -verbose -resistance_aware \
    -congestion_report_file [congestion_report $report]
  if {![grt::have_routes]} {
    error "global routing left no routes"
  }
}
set_propagated_clock [all_clocks]
node_route_capacity $::env(NODE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_UPPER_ADJUSTMENT)
pin_access
route_node_globally 5_1_congestion
# NODE_GRT_REPAIR = 0 keeps the clock tree's repair and routes once: setup repair on
# the routed estimates of run N18 (from -292 ps, 821 endpoints) was still at its
# first pass after 10 minutes.
# Report the tiles' clocks against their targets on the routed estimates
# Padding here stops in the detailed placer (insert_buffer, signal 8), and in
# run N20 every tile but four came late, so the lines need a faster build instead.
set tile_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "che_tile"} {
    lappend tile_names [$inst getName]
  }
}
estimate_with_held -global_routing
set tile_targets [tile_clock_targets $tile_names]
report_tile_clocks $tile_targets
# Routing moves the lines and offsets from their placement estimates (review
# finding R3). Padding here, in the database, left the estimator inconsistent
# (EST-0104, run N25), so the distribution is only reported.
report_distribution grt

if {$::env(NODE_GRT_REPAIR)} {
  estimate_with_held -global_routing
  repair_design
  repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 4
  # Repair hold on placement estimates: on the routed ones, run N20's hold repair
  # had not left its first iteration after 70 minutes
  estimate_with_held -placement
  if {[catch {repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 40} message]} {
    puts "5_1_grt: hold repair stopped: $message"
  }
  # Repair buffers on long nets can land over a tile, further from a free row than
  # the default reach (wire38379 in run N20, DPL-0036)
  detailed_placement -max_displacement {1500 400}
  route_node_globally 5_1_congestion_repaired
}
# The placement check reads the held clock wiring as blockage (DPL-0010 on 962
# cells beside it in experiment E18), so it runs with the wiring released
set held [held_nets]
release_routes $held
check_placement -verbose
hold_routes $held
connect_supplies
check_macros

# Report both corners on the routed estimates
estimate_with_held -global_routing
report_stage
report_checks -path_delay min -group_path_count 5 -format end > [report_dir]/5_1_grt_hold.rpt
puts [format "5_1_grt: hold WNS %.1f ps over both corners" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_checkpoint 5_1_grt.odb
