# Node repair on the routed node
set node_corners {ss ff}
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source flow/common/names.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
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
# Route the nets of the changed cells' neighbours again too
# The ECO route of run N32 stopped on DRT-1231 at flip-flops' pins beside new cells
# (scan enable pins in the chain merge and lane 13, then a FIFO entry's), each time
# on a net that the repair had not touched, whose kept wire left the pin no access
# point; routing again without that one net's wire only moved the stop elsewhere.
# So every net with a pin on a cell in a changed cell's row within 0.2 um (about 4
# sites) of it loses its wire before the router starts. Clock nets keep theirs,
# since the lines and offsets were trimmed on their routing.
set reach [expr {int(0.2 * [$block getDbUnitsPerMicron])}]
set buckets {}
set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bucket_size}]} {$b <= [$box xMax] / $bucket_size} {incr b} {
    dict lappend buckets "$b,[expr {[$box yMin] / $bucket_size}]" $inst
  }
}
set neighbour_nets 0
foreach inst $changed_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin]}]
  set y1 [expr {[$box yMax]}]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach other [dict get $buckets "$bx,$by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
              && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr neighbour_nets
          }
        }
      }
    }
  }
}
puts "5_3_eco: $neighbour_nets nets of the changed cells' neighbours to route again"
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
# Route the nets at the detailed router's markers again too
# In run N32 the router left 42 markers where nets of the hub ran into the notch's
# obstruction at the L's inner corner; with their wires gone they are routed afresh.
set report [report_dir]/5_2_route_drc.rpt
if {![file exists $report]} {
  error "5_3_eco: no marker report of detailed routing at $report"
}
set file [open $report]
set markers_text [read $file]
close $file
set marker_nets 0
foreach {match name} [regexp -all -inline {net:(\S+)} $markers_text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr marker_nets
  }
}
puts "5_3_eco: $marker_nets more nets at the router's markers to route again"
set destroyed 0
foreach name [dict keys $touched] {
  incr destroyed [destroy_wire [$block findNet $name]]
}
puts "5_3_eco: destroyed the wires of $destroyed nets"

# Route the changed nets in detail, the other wires kept
# An ECO route on a routed block can stop at a pin with no access point, on a net
# that was not changed (DRT-1231). The router then runs again with that net's wire
# gone too, at most twice. The error names the pin only in the log.
set_propagated_clock [all_clocks]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [report_dir]/5_3_eco_drc.rpt \
    -droute_end_iter 24 -drc_report_iter_step 8 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 2 || ![string match *DRT-1231* $message]} {
    error "5_3_eco: detailed routing stopped: $message"
  }
  set error_line ""
  regexp {\[ERROR DRT-1231\][^\n]*} $log error_line
  set nets {}
  foreach {match net_name} [regexp -all -inline {net (\S+?)\.?(?:\s|$)} $error_line] {
    lappend nets [$block findNet $net_name]
  }
  foreach {match inst_name pin_name} [regexp -all -inline {(?:Pin|for|Term) (\S+)/([^\s/.()]+)} $error_line] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
      lappend nets [[$inst findITerm $pin_name] getNet]
    }
  }
  set nets [lsearch -all -inline -not $nets NULL]
  if {![llength $nets]} {
    error "5_3_eco: no net found in: $error_line"
  }
  foreach net $nets {
    destroy_wire $net
    puts "5_3_eco: destroyed the wire of [$net getName] after DRT-1231"
  }
}
set markers [detailed_route_num_drvs]
puts "5_3_eco: $markers routing markers left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Write the database before any extraction; the report stage extracts it
connect_supplies
rename_clashing_nets
write_checkpoint 5_3_eco.odb
