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
source $::env(NODE_FLOW)/hold_trim.tcl
source $::env(NODE_FLOW)/far_leaves.tcl
source $::env(NODE_FLOW)/access_points.tcl
set eco $::env(ECO_NAME)
stage_start $eco
set build $::env(BUILD_DIR)

read_db $build/$::env(ECO_INPUT)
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
# Placement estimates go in first and the extraction over them, so that the nets
# that the repair makes or changes are estimated from placement instead of wire load
# models (EST-0027): on N44's route, the slew repair then gave wire23834 a BUFx16f
# for its 116 um net, where on wire load models it had given a BUFx2 that drove
# 69.3 fF at 871.6 ps of slew once routed, and the path met setup by 298.5 ps
# instead of missing by 173.5 ps (slew repair alone, in a session outside the flow).
rename_clashing_nets
estimate_parasitics -placement
read_corner_spef $build/$::env(ECO_INPUT_SPEF)
report_corners $eco routed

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
puts "$eco: freed $freed dont_touch scan control nets and cells"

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

# Route the changed nets on the capacity of global routing, with the clock nets held
# The router then counts the row channel as global routing did: the clock wiring
# as blockage and the same derating on every layer (node_route_capacity).
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}
set guides_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set guides_before [$net getName] [list [llength [$net getGuides]] [guide_length $net]]
  }
}
# Take out of the paths that miss setup the hold cells that their hold slack can
# spare (hold_trim.tcl), since setup repair takes none out. This runs ahead of the
# incremental global routing, whose update of a joined net stopped with GRT-0703 in
# run N44, and the joined net gets the guides of both its old nets.
set trimmed [trim_hold_cells $::env(NODE_SETUP_MARGIN) $::env(NODE_HOLD_MARGIN)]
puts "$eco: [llength $trimmed] hold cells taken out of paths that miss setup"

set held [held_nets]
hold_routes $held
node_route_capacity $::env(NODE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_UPPER_ADJUSTMENT)
global_route -start_incremental

# Buffer the clock leaves far from their registers ahead of the repairs, which then
# see their registers' new clock arrival (far_leaves.tcl)
set far_buffers [buffer_far_leaves 50.0 BUFx8_ASAP7_75t_L]
puts "$eco: [llength $far_buffers] clock leaves got a buffer beside their registers"

# Repair slew, then setup past its margin, then hold past its margin
# Nets that the repair makes or changes are judged on placement estimates, which
# cannot see a detour: in run E19 such nets between the hub and the lanes came out
# of the full route with up to three times the wire of a straight route. The
# second round repairs on the first round's extraction, where those nets stand as
# routed. The setup margin leaves room for the detailed router's changes to the
# wires that the repair does not touch, since the stage routes every signal net
# again.
set repair_clock [clock seconds]
# Lift the scan controls' case analysis while repairing slew, since sign-off judges
# the slew on their trees in both modes, then hold them low again as the func SDC does.
set scan_controls [get_ports {scan_en scan_mode}]
if {$::env(ECO_SLEW_REPAIR)} {
  unset_case_analysis $scan_controls
  repair_design
  set_case_analysis 0 $scan_controls
}
puts "$eco: slew repair took [expr {[clock seconds] - $repair_clock}] s"
set repair_clock [clock seconds]
repair_timing -setup -setup_margin $::env(NODE_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) -max_passes 4
puts "$eco: setup repair took [expr {[clock seconds] - $repair_clock}] s"
set repair_clock [clock seconds]
# Repair hold of both modes: the shift mode's resets and scan paths as well (shift_hold.tcl)
shift_hold_view
repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 15
functional_view
puts "$eco: hold repair took [expr {[clock seconds] - $repair_clock}] s"
report_corners $eco repaired

# Legalize only the new and resized cells, with the clock wiring released
# The placement check reads held clock wiring as blockage (DPL-0010 in experiment
# E18), so the clock nets are released for legalization and its check, as at
# global routing. Repair buffers on long nets can land over a tile, further from a
# free row than the default reach (DPL-0036 in run N20).
release_routes $held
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
puts "$eco: [llength $padded] cells to legalize with a site free on each side"
detailed_placement -max_displacement {1500 400}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
check_macros
connect_supplies
hold_routes $held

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
puts [format "$eco: %d cells new, %d resized or moved; %d nets to route again" \
  $new_cells [expr {[llength $changed_cells] - $new_cells}] [dict size $touched]]

# Route the changed nets globally, and give back the old guides where they serve
# The incremental router reroutes a changed net in the row channel round the
# cells that the route stage's congestion iterations left costly, even when the
# net's own old path is free again: in run N39, 23 changed nets more than doubled
# their guide length (net14022 from 140 um to 450 um), and with global routing
# run again in the same session the repaired drivers of nine such nets, each
# moved by 1 um, still took 1.3 to 2.1 times their old guide (experiment E20). In
# N38 those detours took the repaired node from -90.1 ps to -478.5 ps. So a
# changed net takes the old guides of the nets that its pins were on before, where
# those reach every pin it has now: if its pins are the same, since the repair
# only resized or moved a cell on it, unless a moved pin needs a bridge and the
# new guides are shorter than the old ones with it, and otherwise (a net split by a new
# buffer) where its new guides are over 1.25 times as long as those old guides
# with the bridges that join its new pins to them. The slew repair puts its
# buffers on the straight line between a net's pins, away from the old wire where
# that ran round: in run N45's first repair round a BUFx16f lay 43 um from the old
# guides of the net it split, beyond the bridges' reach of 20 um then, so the
# part behind it kept guides of 558.6 um from the incremental router for pins
# 147.8 um apart (net23493, 844 ps of wire and cell delay at SS, setup -461.4 ps).
# Nets with a pin beyond the bridges' reach keep the new guides.
set old_net_of_pin {}
dict for {name pins} $pins_before {
  foreach pin $pins {
    dict set old_net_of_pin $pin $name
  }
}
set old_guides {}
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  return $guides
}
# The old guides are still in the database until the incremental routing ends
set sources {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set olds {}
  foreach pin [net_pins $net] {
    if {[dict exists $old_net_of_pin $pin]} {
      set old [dict get $old_net_of_pin $pin]
      if {$old ni $olds} {
        lappend olds $old
      }
    }
  }
  dict set sources $name $olds
  foreach old $olds {
    if {![dict exists $old_guides $old]} {
      set old_net [$block findNet $old]
      dict set old_guides $old [expr {$old_net eq "NULL" ? {} : [guide_list $old_net]}]
    }
  }
}
# Congestion left here goes to the detailed router, as at global routing
global_route -end_incremental -allow_congestion -congestion_report_file [congestion_report ${eco}_congestion]
# The pins of the net that lie outside the guides, widened by a routing cell, as {x y}
set gcell [$block getGCellTileSize]
proc pins_outside {net guides reach} {
  set outside {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inside 0
    foreach guide $guides {
      set box [lindex $guide 2]
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside [list $x $y]
    }
  }
  return $outside
}
# Guides that join a pin at {x y} to the nearest of the guides, as {distance
# guides}, or nothing if that lies further than the reach: the rectangle from the
# pin to the nearest point, widened by a routing cell, on every layer from M1 to
# that guide's layer, or to the node's top layer for a bridge over 20 um, which
# may cross a tile whose obstructions cover the layers up to M5
proc bridge {point guides gcell reach} {
  lassign $point x y
  set best ""
  foreach guide $guides {
    set box [lindex $guide 2]
    set nx [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set ny [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny [lindex $guide 0]]
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    return {}
  }
  lassign $best distance nx ny top
  set tech [ord::get_db_tech]
  set bridges {}
  set top_level [$top getRoutingLevel]
  if {$distance > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    set top_level [[$tech findLayer $::env(NODE_TOP_LAYER)] getRoutingLevel]
  }
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set box [odb::new_Rect [expr {min($x, $nx) - $gcell}] [expr {min($y, $ny) - $gcell}] \
      [expr {max($x, $nx) + $gcell}] [expr {max($y, $ny) + $gcell}]]
    lappend bridges [list $layer $layer $box 0]
  }
  return [list $distance $bridges]
}
proc list_length {guides} {
  set length 0
  foreach guide $guides {
    set box [lindex $guide 2]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}
# A bridge reaches at most 100 um; the length comparison below decides whether
# a long bridge serves
set bridge_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set bridged 0
set same_old 0
set split_old 0
set kept_new 0
set length_old 0
set length_new 0
dict for {name olds} $sources {
  set net [$block findNet $name]
  if {![llength $olds]} {
    incr kept_new
    continue
  }
  set guides {}
  foreach old $olds {
    lappend guides {*}[dict get $old_guides $old]
  }
  if {![llength $guides]} {
    incr kept_new
    continue
  }
  set new_length [guide_length $net]
  set old_length [list_length $guides]
  set same [expr {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]}]
  # A pin that the repair moved or added off the old guides gets a bridge to them
  set joined 1
  set bridge_length 0
  set bridges {}
  foreach point [pins_outside $net $guides $gcell] {
    set bridge [bridge $point $guides $gcell $bridge_reach]
    if {![llength $bridge]} {
      set joined 0
      break
    }
    lassign $bridge distance boxes
    incr bridge_length $distance
    lappend bridges {*}$boxes
  }
  set bridged_length [expr {$old_length + $bridge_length}]
  if {!$joined || ($same ? ($bridge_length > 0 && $new_length < $bridged_length)
                         : $new_length <= 1.25 * $bridged_length)} {
    incr kept_new
    continue
  }
  lappend guides {*}$bridges
  incr bridged [expr {[llength $bridges] > 0}]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  incr [expr {$same ? "same_old" : "split_old"}]
  incr length_new $new_length
  incr length_old $old_length
}
puts [format "$eco: old guides for %d changed nets with their old pins and %d split ones (%.0f um, %.0f um as rerouted), with bridges on %d of them; %d keep the new ones" \
  $same_old $split_old [expr {$length_old / 1000.0}] [expr {$length_new / 1000.0}] $bridged $kept_new]

# Changed nets whose guides now more than double the route stage's
set longer {}
dict for {name entry} $guides_before {
  set before [lindex $entry 1]
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $touched $name] && $before > 0} {
    set after [guide_length $net]
    if {$after > 2 * $before && $after > 100000} {
      lappend longer [list $name [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
    }
  }
}
puts "$eco: [llength $longer] changed nets more than doubled their guide length to over 100 um"
foreach entry [lrange [lsort -real -decreasing -index 2 $longer] 0 9] {
  puts [format "  %s: %.1f um of guide, was %.1f" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}

# Route the node in detail again from the guides, every signal wire gone
# An ECO route that keeps the other wires stopped on DRT-1231 in runs N32 and N38:
# a pin with every access point outside the router's box for it, at unchanged
# flip-flops' scan enable pins beside new cells, and each attempt again in the same
# session counted more violations (N32: 24,591, 63,757 and 136,996 at 20% of the
# 0th iteration). The detailed route from the guides never met it, and takes about
# an hour (N38: 63 minutes on 14 threads, one marker), so the repaired node is
# routed the same way: every signal net loses its wire and is routed from its guides.
#
# The clock nets go with them this time, from the guides of the clock stage, so
# that their layers and paths stay. Held as special wiring, a clock wire was judged
# only as blockage: one covered a buffer's output pin (a short in runs N42 and N44),
# and the router counted no corner spacing to them (95 markers at sign-off in run
# SN7).
release_routes $held
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "$eco: destroyed the wires of $destroyed signal nets for the full route"
puts "$eco: $unguided nets without guides"
if {$unguided} {
  error "$unguided nets have no guides for the full route"
}
set_propagated_clock [all_clocks]
clear_access_points
set markers [route_beside_held {} [report_dir]/${eco}_drc.rpt]
puts "$eco: $markers routing markers left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Write the database before any extraction; the report stage extracts it
connect_supplies
rename_clashing_nets
write_checkpoint $eco.odb
