# Node last repairs on the routed, Vt-recovered node
#
# The repair stage routes every signal net again, and the nets that its repair
# judged on placement estimates come out of that route longer than estimated, so
# some endpoints and slews miss on the routed extraction after it. This stage
# repairs them on the extraction of the Vt stage's database and routes only the
# nets that it changes, keeping every other wire:
# - port registers early against the mean clock arrival get a pad on their clock;
# - a register or clock gate that captures a missed setup path gets a later
#   clock, from pads ahead of its clock pin, where the paths that it launches and
#   the hold paths into it (and into the registers behind a gate) can spare it;
# - slew, the slew left on routed nets (with FIX_ROUTED_SLEW = 1 alone), setup by
#   sizing, swapping and buffering, then hold of both modes;
# - the changed nets take their old guides where those reach their pins
#   (guides.tcl), and are routed in detail around the other wires.
set node_corners {ss ff}
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source flow/common/names.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
source $::env(NODE_FLOW)/corners.tcl
source $::env(NODE_FLOW)/shift_hold.tcl
source $::env(NODE_FLOW)/access_points.tcl
source $::env(NODE_FLOW)/capacity.tcl
source $::env(NODE_FLOW)/guides.tcl
set fix $::env(FIX_NAME)
stage_start $fix
set build $::env(BUILD_DIR)

read_db $build/$::env(FIX_INPUT)
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)
node_clock_layers $::env(NODE_TOP_LAYER)
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_propagated_clock [all_clocks]
set_platform_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement estimates under the extraction, so that new and changed nets are
# estimated from placement
rename_clashing_nets
estimate_parasitics -placement
read_corner_spef $build/$::env(FIX_INPUT_SPEF)
report_corners $fix routed

# The scan control trees are free for slew repair, as in the repair stage
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]] || [string match scan_mode* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en* [$inst getName]] || [string match scan_mode* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Every cell and connection before the repairs
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
set lengths_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pin_names $net]
  if {![$net isSpecial]} {
    dict set lengths_before [$net getName] [guides_length [net_guides $net]]
  }
}

# Later clocks for the capture side of missed setup paths
# The registers behind a clock gate, found through the buffers of its tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        lappend registers $inst
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}
# Worst slack in ps of the paths of one kind ending at (to) or starting from (from)
# the instances, over the corners; a large number where there is no such path
proc worst_path_slack {direction instances min_max corners} {
  set worst 1e6
  set cells [concat {*}[lmap inst $instances {get_cells [$inst getName]}]]
  foreach corner $corners {
    set paths [find_timing_paths -$direction $cells -path_delay $min_max -corner $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [[lindex $paths 0] slack] * 1e12)}]
    }
  }
  return $worst
}
# The port registers keep their clocks, which sign-off holds to the port skew limit:
# the registers that the functional data ports reach through logic alone, found in
# the netlist; the resets and the scan ports reach their registers only in the test
# modes or through the synchronizers
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(A?S?DFF|ASYNC|SDF|DHL|DLL|ICG)} [$master getName]]}]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_.*)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend nets [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $nets]} {
    lassign [lindex $nets end] net direction
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName],$direction]} continue
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[sequential $inst]} {
        if {![[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [list $next $direction]
        }
      }
    }
  }
  return $found
}
set port_registers [port_registers]
puts "$fix: [dict size $port_registers] port registers keep their clocks"
# Port registers more than the limit less the margin before the mean of all port
# registers, at either corner, get pads ahead of their clock pins until they lie
# within it: sign-off holds every port register within 5% of the period of the mean
# at every corner, and run SN8 found 29 of 553 earlier by up to 42.4 ps against
# 40.69.
proc pad_early_port_registers {limit margin pad_master} {
  set block [ord::get_db_block]
  set registers {}
  set all {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend all [$inst getName]
    if {[dict exists $::port_registers [$inst getName]]} {
      lappend registers [$inst getName]
    }
  }
  set pads 0
  for {set round 1} {$round <= 6} {incr round} {
    set means {}
    set arrivals {}
    foreach corner {ss ff} {
      set sum 0.0
      foreach name $all {
        set arrival [clock_arrival_at $name/CLK $corner]
        dict set arrivals $name $corner $arrival
        set sum [expr {$sum + $arrival}]
      }
      dict set means $corner [expr {$sum / [llength $all]}]
    }
    set early {}
    foreach name $registers {
      foreach corner {ss ff} {
        set offset [expr {[dict get $means $corner] - [dict get $arrivals $name $corner]}]
        if {$offset > $limit - $margin} {
          lappend early $name
          break
        }
      }
    }
    puts [format "port registers, round %d: mean clock %.1f ps at SS, %.1f ps at FF over %d registers; %d of %d port registers early by over %.1f ps" \
      $round [dict get $means ss] [dict get $means ff] [llength $all] [llength $early] [llength $registers] [expr {$limit - $margin}]]
    if {![llength $early]} break
    foreach name $early {
      incr pads
      set box [[[$block findInst $name] findITerm CLK] getBBox]
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins $name/CLK] \
        -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
        -buffer_name fix_port_pad_$pads -net_name fix_port_pad_$pads
    }
  }
  return $pads
}
# A missed endpoint's capture instance gets as many pads ahead of its clock pin as
# its miss needs past the margin, at most what the paths it launches and the hold
# paths into it (and behind a gate, into its registers) leave past the margins.
# The plan is made before any change, and each pad is measured at SS as it goes in.
proc plan_capture_delays {setup_margin hold_margin limit} {
  set done {}
  set plan {}
  # A path search frees the paths of the one before, so the misses are listed first
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [sta::sta_to_db_inst [get_cells -of_objects [$path pin]]] [expr {-[$path slack] * 1e12}]
  }
  foreach {inst miss} $misses {
    if {$inst eq "NULL" || [dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    if {[$inst findITerm CLK] eq "NULL" || [dict exists $::port_registers [$inst getName]]} continue
    set need [expr {$miss + $setup_margin}]
    set side [expr {[string match ICG* [[$inst getMaster] getName]] ? [gated_registers $inst] : [list $inst]}]
    set launch [worst_path_slack from $side max {ss ff}]
    set hold [expr {min([worst_path_slack to [list $inst] min {ss ff}], [worst_path_slack to $side min {ss ff}])}]
    set wanted [expr {min($need, $launch - $setup_margin, $hold - $hold_margin, $limit)}]
    puts [format "capture %s: misses by %.1f ps; launches with %.1f ps, hold %.1f ps; %d registers behind it; delay wanted %.1f ps" \
      [$inst getName] $miss $launch $hold [llength $side] $wanted]
    if {$wanted >= 5.0} {
      dict set plan [$inst getName] $wanted
    }
  }
  return $plan
}
proc delay_capture_clocks {plan pad_master} {
  set block [ord::get_db_block]
  set pads 0
  dict for {name wanted} $plan {
    set pin $name/CLK
    set start [clock_arrival $pin]
    set arrival $start
    set box [[[$block findInst $name] findITerm CLK] getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    # A pad adds about 20 ps at SS: one goes in while at least 15 ps are still wanted
    for {set count 0} {$count < 8 && $wanted - ($arrival - $start) >= 15.0} {incr count} {
      incr pads
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins $pin] -location $location \
        -buffer_name fix_clock_pad_$pads -net_name fix_clock_pad_$pads
      set arrival [clock_arrival $pin]
    }
    puts [format "  %s clock %.1f ps later for %.1f ps wanted" $name [expr {$arrival - $start}] $wanted]
  }
  return $pads
}
set capture_plan [plan_capture_delays $::env(NODE_SETUP_MARGIN) $::env(NODE_HOLD_MARGIN) 150.0]

# The incremental routing follows every change from here on
node_route_capacity $::env(NODE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT) $::env(ROUTE_UPPER_ADJUSTMENT)
global_route -start_incremental

set port_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_pads [pad_early_port_registers $port_limit 12.0 BUFx2_ASAP7_75t_L]
puts "$fix: $port_pads clock pads ahead of early port registers"
set clock_pads [delay_capture_clocks $capture_plan BUFx2_ASAP7_75t_L]
puts "$fix: $clock_pads clock pads ahead of capture clock pins"
report_corners $fix "clocks delayed"

# Slew with the scan controls free, setup, then hold of both modes
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
report_corners $fix "slew repaired"

# Slew that the repair leaves on routed nets
# The slew repair judges a net's wire from placement, and left 357 of N45's 388
# slew misses on the bridged repair round's extraction: nets of the row channel
# whose routes run two to three times their pins' span, either behind a BUFx2 or
# BUFx3 whose own output slews over 180 ps, or behind a BUFx16f whose far loads
# slew over 320 ps on the wire alone. A weak buffer becomes a BUFx12f, any other
# weak driver gets a BUFx12f beside it for all its loads, and a strong driver's
# far loads get a BUFx12f halfway from the driver to them.
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend misses $pin $limit $slew
    }
  }
  return $misses
}
proc repair_routed_slew {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set nets {}
  foreach {pin limit slew} [slew_misses] {
    set sta_pin [get_pins [regsub -all {([][])} $pin {\\\1}]]
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if {$net eq "NULL"} continue
    dict set limits [$net getName] $limit
    dict lappend nets [$net getName] [sta::sta_to_db_pin $sta_pin]
  }
  set counts [dict create resized 0 beside 0 halfway 0 skipped 0]
  dict for {name loads} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      dict incr counts skipped
      continue
    }
    set inst [$driver getInst]
    set driver_name [$inst getName]/[[$driver getMTerm] getName]
    set driver_slew [get_property [get_pins $driver_name] slew_max]
    lassign [$driver getAvgXY] found dx dy
    set load_names [lmap iterm $loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    if {$driver_slew > 0.5 * [dict get $limits $name]} {
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(.+)$} [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        dict incr counts resized
      } else {
        set all {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend all [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
        insert_buffer -buffer_cell $master_name -load_pins [concat {*}[lmap pin $all {get_pins $pin}]] \
          -location [list [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}]] \
          -buffer_name fix_slew_[incr ::slew_buffers] -net_name fix_slew_$::slew_buffers
        dict incr counts beside
      }
    } else {
      set x 0.0
      set y 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        set x [expr {$x + double($lx) / [llength $loads]}]
        set y [expr {$y + double($ly) / [llength $loads]}]
      }
      insert_buffer -buffer_cell $master_name -load_pins [concat {*}[lmap pin $load_names {get_pins $pin}]] \
        -location [list [expr {($dx + $x) / 2.0 / $::dbu}] [expr {($dy + $y) / 2.0 / $::dbu}]] \
        -buffer_name fix_slew_[incr ::slew_buffers] -net_name fix_slew_$::slew_buffers
      dict incr counts halfway
    }
  }
  return $counts
}
# The step runs only with FIX_ROUTED_SLEW = 1: with it, the incremental global
# routing below had not ended after 75 minutes (E24), nor after 15 minutes with
# the halfway buffers left out (E26), where it took about three minutes without
# the step (E23); the flow leaves it off until its nets are routed another way.
if {$::env(FIX_ROUTED_SLEW)} {
  set slew_buffers 0
  set slew_counts [repair_routed_slew BUFx12f_ASAP7_75t_L]
  puts "$fix: slew on routed nets: [dict get $slew_counts resized] weak buffers made BUFx12f, [dict get $slew_counts beside] drivers given one beside them, [dict get $slew_counts halfway] nets given one halfway to their far loads, [dict get $slew_counts skipped] left"
  report_corners $fix "routed slew repaired"
}
repair_timing -setup -setup_margin $::env(NODE_SETUP_MARGIN) -sequence sizeup,swap,buffer -max_passes 4
report_corners $fix "setup repaired"
shift_hold_view
repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 2
functional_view
report_corners $fix repaired

# Legalize only the new and changed cells, each with a site free on each side
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getType] eq "CORE"} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
puts "$fix: [llength $padded] cells to legalize with a site free on each side"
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

# The nets whose pins changed or moved lose their wires and are routed again,
# globally and then in detail, around every other wire
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set touched $name 1
  }
}
set new_cells 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts [format "$fix: %d cells new, %d resized or moved; %d nets to route again" \
  $new_cells [expr {$changed - $new_cells}] [dict size $touched]]
set collected [collect_old_guides [dict keys $touched] $pins_before]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The congestion iterations are bounded as at global routing: with the default of
# 50, the incremental routing of the 1,338 nets of experiment E24, whose routed-slew
# buffers met congestion, had not ended after 75 minutes of maze routing
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file [congestion_report ${fix}_congestion]
report_longer_guides [dict keys $touched] $lengths_before "$fix, incremental routing"
restore_old_guides $collected $pins_before $::env(NODE_TOP_LAYER) $fix
report_longer_guides [dict keys $touched] $lengths_before "$fix, with old guides"
set_propagated_clock [all_clocks]
clear_access_points
detailed_route -output_drc [report_dir]/${fix}_drc.rpt -droute_end_iter 24 -verbose 1
set markers [detailed_route_num_drvs]
puts "$fix: $markers routing markers left"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Write the database before any extraction; the report session extracts it
connect_supplies
rename_clashing_nets
write_checkpoint $fix.odb
