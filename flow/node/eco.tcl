# Node repair on the routed node
set node_corners {ss ff}
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source flow/common/names.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
source $::env(NODE_FLOW)/clock_routes.tcl
source $::env(NODE_FLOW)/corners.tcl
source $::env(NODE_FLOW)/capacity.tcl
source $::env(NODE_FLOW)/shift_hold.tcl
stage_start 5_3_eco
set build $::env(BUILD_DIR)

read_db $build/5_2_route.odb
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)
node_clock_layers $::env(NODE_TOP_LAYER)
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
set block [ord::get_db_block]

# Time the routed node on its own extraction, each corner read on its own
# The extraction ran in a session of its own (eco_timing.tcl), since it drops the
# router's patches from every wire; the names are repaired here the same way.
rename_clashing_nets
read_corner_spef $build/5_3_eco_routed.spef
report_corners 5_3_eco routed

# Free the scan control trees for slew repair
# Placement keeps the scan control nets dont_touch until it builds their trees, and
# a tree left so would keep the 357 slew misses of run SN4 on N21.
set freed 0
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]] || [string match scan_mode* [$net getName]]} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr freed
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en* [$inst getName]] || [string match scan_mode* [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
}
puts "5_3_eco: freed $freed dont_touch scan control nets and cells"

# Record every cell and connection before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew, then setup, then hold past the margin
# Nets that repair changes keep no parasitics until the next extraction (EST-0027).
# The same M6 capacity as global routing, for the incremental routing
restore_tile_upper_capacity $::env(ROUTE_UPPER_ADJUSTMENT)
global_route -start_incremental
set repair_clock [clock seconds]
# Lift the scan controls' case analysis while repairing slew, since sign-off judges
# the slew on their trees in both modes, then hold them low again as the func SDC does.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
puts "5_3_eco: slew repair took [expr {[clock seconds] - $repair_clock}] s"
set repair_clock [clock seconds]
repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 4
puts "5_3_eco: setup repair took [expr {[clock seconds] - $repair_clock}] s"
set repair_clock [clock seconds]
# Repair hold of both modes: the shift mode's resets and scan paths as well (shift_hold.tcl)
shift_hold_view
repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 15
functional_view
puts "5_3_eco: hold repair took [expr {[clock seconds] - $repair_clock}] s"
report_corners 5_3_eco repaired

# Legalize only the new and resized cells
# Repair buffers on long nets can land over a tile, further from a free row than
# the default reach (DPL-0036 in run N20).
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
}
# The new and resized cells keep one site free on each side: in run N32 the ECO
# route stopped on flip-flops' scan enable pins that had lost every access point
# to a new cell placed against them (DRT-1231, in the chain merge and lane 13).
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getType] eq "CORE"} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
puts "5_3_eco: [llength $padded] cells to legalize with a site free on each side"
detailed_placement -max_displacement {1500 400}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Find the changed cells and the nets whose pins changed or moved
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells $inst
  }
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set new_cells 0
foreach inst $changed_cells {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts [format "5_3_eco: %d cells new, %d resized or moved; %d nets to route again" \
  $new_cells [expr {[llength $changed_cells] - $new_cells}] [dict size $touched]]

# Route the changed nets globally, then drop their old wires
# Congestion left here goes to the detailed router, as at global routing
global_route -end_incremental -allow_congestion -congestion_report_file [congestion_report 5_3_congestion]
check_placement -verbose
check_macros
connect_supplies
proc destroy_wire {net} {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Route the node in detail again from the guides, every signal wire gone
# An ECO route that keeps the other wires stopped on DRT-1231 in runs N32 and N38:
# a pin with every access point outside the router's box for it, at unchanged
# flip-flops' scan enable pins beside new cells, and each attempt again in the same
# session counted more violations (N32: 24,591, 63,757 and 136,996 at 20% of the
# 0th iteration). The detailed route from the guides never met it, and takes about
# an hour (N38: 63 minutes on 14 threads, one marker), so the repaired node is
# routed the same way: the held clock nets are held again as special wiring, the
# other signal nets lose their wires and keep their guides, which the incremental
# global routing has updated for the changed ones.
set held [held_nets]
hold_routes $held
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr destroyed [destroy_wire $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "5_3_eco: destroyed the wires of $destroyed signal nets for the full route; $unguided nets without guides"
set_propagated_clock [all_clocks]
set markers [route_beside_held $held [report_dir]/5_3_eco_drc.rpt]
puts "5_3_eco: $markers routing markers left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Write the database before any extraction; the report stage extracts it
connect_supplies
rename_clashing_nets
write_checkpoint 5_3_eco.odb
