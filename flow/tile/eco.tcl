# che_tile repair on the routed tile

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/route.tcl
source flow/common/extraction.tcl
source flow/common/loads.tcl
stage_start 5_3_eco
set build $::env(BUILD_DIR)

read_db $build/5_2_route.odb
read_corners {ss ff}
source flow/common/rc.tcl
setup_routing $::env(TOP_LAYER)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
set_platform_dont_use
set block [ord::get_db_block]

# Time the routed tile on its own extraction, each corner read on its own
# Read once for both corners, the fast corner's hold was 6 ps off.
set_cut_resistances
write_corner_spef ss $build/5_3_eco_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_eco_routed.spef
}
report_stage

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

# Repair slew, then setup and hold past small margins
# The routed tile of run T10 missed setup by 0.4 ps on one clock-gate enable and
# the slew limit on 25 pins of one decode net, which the estimates before routing
# had met.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -sequence "sizeup,swap,buffer" -setup_margin $::env(SETUP_MARGIN) -max_passes 4
# Hold of both modes in one session: hold is independent of the clock period, and with the
# scan controls free the scan inputs' and scan enable's paths are timed from the port delays
# of che_tile.sdc as the shift mode times them, where the functional constraints hold
# scan_en and scan_mode constant and check neither.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $scan_controls

# Remove what repair left without a load; every signal wire is routed again below
remove_unloaded_cells

# Legalize only the new and resized cells
set changed_cells {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses $name PLACED
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_cells $name
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Count the nets whose pins changed, moved or were resized
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched
  }
}
puts "5_3_eco: [llength $changed_cells] cells new, resized or moved; $touched nets with new pins"

# Route again in detail from the new guides
# With the old wires kept, the router's first pass counted 1.2 million markers
# against them (run T11), so every signal wire goes and the guides stay.
global_route -end_incremental -congestion_report_file [congestion_report 5_3_congestion]
check_placement -verbose
connect_supplies
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_in_detail $::env(TOP_LAYER)
write_checkpoint 5_3_eco.odb
