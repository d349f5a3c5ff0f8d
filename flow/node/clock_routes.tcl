# Held routes of the node's clock nets above the leaves
#
# The distribution (the stem from the clock port, the equal lines to the tap units,
# their offsets and pads) and the local trees under the taps are balanced at the
# clock tree on placement estimates. Global routing treats their nets like any
# other, and on routed estimates they detoured through the congestion beside the
# hub (experiment E13: line ends 561 to 996 ps against about 400). So these nets are
# routed first and alone, in detail, and then held: they become special nets with
# their shapes as special wiring, which global and detailed routing skip and route
# around, and their own routing is kept on them as it stands. After detailed
# routing they are released: the special wiring goes, and the nets are ordinary
# routed nets again.

# Return the clock nets to hold: the clock ports' nets and every clock net that
# drives a buffer or a clock gate (the distribution's stem, lines, offsets and pads,
# and the local trees' upper levels). The leaf nets, which drive only registers,
# SRAMs and tiles, are routed with the signals.
proc clock_hold_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set held {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set drives_tree 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set drives_tree 1
          lappend next [$output getNet]
        }
      }
      if {$drives_tree} {
        lappend held $net
      }
    }
    set nets $next
  }
  if {![llength $held]} {
    error "no clock nets to hold found"
  }
  return $held
}

# Return the held nets by the names written when they were held
proc held_nets {} {
  set path $::env(BUILD_DIR)/clock_routes.txt
  if {![file exists $path]} {
    error "no list of held clock nets at $path"
  }
  set block [ord::get_db_block]
  set file [open $path]
  set nets {}
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held clock net $name is not in the database"
    }
    lappend nets $net
  }
  close $file
  return $nets
}

# Route the given nets alone, in detail, on the present placement
# Every other signal net is special for the while, so that both routers pass it by;
# its pins still stand as blockage. The router counts a net that drives a tile's
# clock pin as a leaf net, which the clock's layer range does not bind: in
# experiment E16 the three west columns' line ends ran 40 um on M2 to their first
# offset buffer and came 45 ps late, so the router weighs each layer's resistance.
# The signal range must start at M2: detailed routing takes its floor from it, and
# with M4 or M6 there it found no path for the nets whose pins lie in the row
# channel (DRT-0255, experiments E17 and E18).
proc route_nets_alone {nets drc_report} {
  set block [ord::get_db_block]
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[lsearch -exact $nets $net] >= 0} continue
    $net setSpecial
    lappend others $net
  }
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  puts "routing [llength $nets] nets alone, [llength $others] others passed by"
  pin_access
  global_route -congestion_iterations 10 -allow_congestion -verbose -resistance_aware
  detailed_route -droute_end_iter 24 -verbose 1 -output_drc $drc_report
  set markers [detailed_route_num_drvs]
  foreach net $others {
    $net clearSpecial
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      error "held clock net [$net getName] is not routed"
    }
  }
  return $markers
}

# Return an instance's master, location and orientation, and a net's pins by name
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Return the shapes of a net's routing: {layer x1 y1 x2 y2} for wires and patches,
# {via x y} for vias, in database units
# Paths give wires and vias with their extensions. Patches (RECT) come only from the
# wire's raw entries: each is four entries, the first coded 14 under the opcode mask
# of 31, holding its corners relative to the last point, on the path's layer then.
proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set rect_entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rect_entries $index
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rects 0
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [lindex $rect_entries $rects]
      if {$index eq ""} {
        error "patch of [$net getName] without its entries"
      }
      incr rects
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx1 dy1 dx2 dy2
      lappend shapes [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  if {$rects != [llength $rect_entries]} {
    error "[$net getName]: $rects patches decoded of [llength $rect_entries]"
  }
  return $shapes
}

# Hold each net: its routing's shapes become its special wiring, it turns special,
# and its cells are locked, so that no later legalization moves them off its wires
proc hold_routes {nets} {
  set count 0
  foreach net $nets {
    if {[llength [$net getSWires]]} {
      error "held clock net [$net getName] already has special wiring"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr count
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  puts "held [llength $nets] clock nets as special wiring, $count shapes"
}

# Release each held net: its special wiring goes, its own routing stands, and its
# standard cells are placed again
proc release_routes {nets} {
  foreach net $nets {
    if {![$net isSpecial] || [$net getWire] eq "NULL"} {
      error "clock net [$net getName] is not held with its routing"
    }
    $net destroySWires
    $net clearSpecial
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "released [llength $nets] held clock nets"
}

# Set the held nets' guides and wires aside while the detailed router runs
# The router reads the guides of special nets too, and stopped on every held net's
# (DRT-0218, run N31). When it ends it writes every net's wiring back, which left
# the held nets of N31 without their own routing, so their wires are detached for
# the while. Returns what route_beside_held needs to put back.
proc set_held_aside {nets} {
  set guides {}
  set wires {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    lappend wires $net $wire
  }
  return [list $guides $wires]
}

# Run the detailed router with the held nets set aside, then release them as
# ordinary routed nets with their wires and guides
proc route_beside_held {nets report} {
  lassign [set_held_aside $nets] guides wires
  detailed_route -output_drc $report -droute_end_iter 24 \
    -drc_report_iter_step [expr {[info exists ::env(ROUTE_DRC_STEP)] ? $::env(ROUTE_DRC_STEP) : 8}] -verbose 1
  set markers [detailed_route_num_drvs]
  foreach {net wire} $wires {
    if {[$net getWire] ne "NULL"} {
      error "held clock net [$net getName] was given a wire by detailed routing"
    }
    $wire attach $net
  }
  release_routes $nets
  foreach entry $guides {
    lassign $entry net layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  return $markers
}

# Write the held nets' names for the later stages
proc write_held_nets {nets} {
  set file [open $::env(BUILD_DIR)/clock_routes.txt w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
}

# Read the held nets' extraction for both corners over the present estimates
# The estimators leave the special nets without parasitics, so every call of
# estimate_parasitics is followed by this.
proc read_held_spef {{path ""}} {
  if {$path eq ""} {
    set path $::env(BUILD_DIR)/4_1_clocks.spef
  }
  if {![file exists $path]} {
    error "no extraction of the held clock nets at $path"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $path
  }
}

# Estimate parasitics, the held clock nets from their extraction
proc estimate_with_held {source {path ""}} {
  estimate_parasitics $source
  read_held_spef $path
}

# Bring every line's end to the latest one on the lines' own extraction
# Each early line gets small buffers at its first buffer's input, beside the root,
# so that the only net whose wires the pads change is the root's own short net.
proc trim_routed_lines {spef tolerance} {
  lassign [built_units] units segments
  estimate_with_held -placement $spef
  set latest 0.0
  dict for {name unit} $units {
    set latest [expr {max($latest, [clock_arrival clk_${name}_line_$segments/Y])}]
  }
  set targets {}
  dict for {name unit} $units {
    set feed [clock_arrival clk_${name}_line_$segments/Y]
    dict set targets clk_${name}_line_0 [expr {[clock_arrival clk_${name}_line_0/A] + $latest - $feed}]
  }
  return [pad_clock_pins $targets A line 4 [list estimate_with_held -placement $spef] clk_route_pad $tolerance BUFx4_ASAP7_75t_L]
}

# Bring each unit's registers to the tiles' registers on the lines' own extraction
# The offsets and local trees were balanced on placement estimates, and routed
# the hub units' registers came up to 125 ps after the tiles' (run N32). A unit
# that is late by more than half an offset stage loses stages from the end of its
# chain, and one that is early gets BUFx4 pads at its tap root. A unit with tiles
# is measured at its lanes' port registers against its tiles' clock pins plus the
# tile's mean register arrival, and a hub unit at its registers against the mean
# of that over every tile.
proc feed_tiles {net} {
  set tiles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "che_tile"} {
      lappend tiles [$inst getName]
    } elseif {[string match clk_tile_* [$inst getName]]} {
      lappend tiles {*}[feed_tiles [[$inst findITerm Y] getNet]]
    }
  }
  return $tiles
}
proc tile_index {name} {
  if {![regexp {g_tile\\?\[(\d+)\\?\]} $name -> index]} {
    error "no tile index in $name"
  }
  return $index
}
proc unit_lateness {block units segments mean} {
  set lateness {}
  set tile_sum 0.0
  set tile_count 0
  dict for {name unit} $units {
    set feed [[[$block findInst clk_${name}_line_$segments] findITerm Y] getNet]
    set tiles [feed_tiles $feed]
    if {![llength $tiles]} continue
    set late 0.0
    foreach tile $tiles {
      set pin [expr {[clock_arrival $tile/clk] + $mean}]
      set late [expr {$late + [lane_port_mean [tile_index $tile] ss] - $pin}]
      set tile_sum [expr {$tile_sum + $pin}]
      incr tile_count
    }
    dict set lateness $name [expr {$late / [llength $tiles]}]
  }
  if {!$tile_count} {
    error "no tiles found on the clock lines"
  }
  dict for {name unit} $units {
    if {![dict exists $lateness $name]} {
      lassign [local_insertion [dict get $unit tap] ss] local count
      dict set lateness $name [expr {[clock_arrival clk_${name}_tap/A] + $local - $tile_sum / $tile_count}]
    }
  }
  return $lateness
}
proc bypass_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc trim_routed_units {spef tolerance} {
  set block [ord::get_db_block]
  lassign [built_units] units segments
  set mean [tile_mean_arrival ss]
  estimate_with_held -placement $spef
  set lateness [unit_lateness $block $units $segments $mean]

  # Take stages off the late units
  set removed 0
  dict for {name unit} $units {
    set stages 0
    while {[$block findInst clk_${name}_offset_[expr {$stages + 1}]] ne "NULL"} {
      incr stages
    }
    if {$stages < 2} continue
    set late [dict get $lateness $name]
    set step [expr {([clock_arrival clk_${name}_offset_$stages/Y] - [clock_arrival clk_${name}_line_$segments/Y]) / $stages}]
    set cut [expr {min($stages - 1, int(floor($late / $step + 0.5)))}]
    for {set stage $stages} {$stage > $stages - $cut} {incr stage -1} {
      bypass_clock_buffer [$block findInst clk_${name}_offset_$stage]
      incr removed
    }
    puts [format "unit %s: %+.1f ps against its tiles, %d of %d offset stages of %.1f ps taken off" $name $late [expr {max(0, $cut)}] $stages $step]
  }

  # Pad the early units' tap roots
  estimate_with_held -placement $spef
  set lateness [unit_lateness $block $units $segments $mean]
  set targets {}
  dict for {name unit} $units {
    dict set targets clk_${name}_tap [expr {[clock_arrival clk_${name}_tap/A] - [dict get $lateness $name]}]
  }
  set pads [pad_clock_pins $targets A unit 3 [list estimate_with_held -placement $spef] clk_unit_trim $tolerance BUFx4_ASAP7_75t_L]
  puts "units trimmed on routed wires: $removed offset stages taken off, $pads tap pads"
  return [list $removed $pads]
}

# Pad each tile that comes early against its lane's port registers, and take a
# pad off one that comes late
# A BUFx8 at the tile's clock pin adds about 36 ps at SS (experiment E5), so only a
# tile more than the tolerance off moves.
proc trim_routed_tiles {spef tolerance} {
  set block [ord::get_db_block]
  set mean [tile_mean_arrival ss]
  estimate_with_held -placement $spef
  set targets {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "che_tile"} continue
    set name [$inst getName]
    set target [expr {[lane_port_mean [tile_index $name] ss] - $mean}]
    dict set targets $name $target
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[clock_arrival $name/clk] > $target + $tolerance && $driver ne "" && [string match clk_tile_* [$driver getName]]} {
      puts [format "tile %s: %.1f ps late, pad %s taken off" $name [expr {[clock_arrival $name/clk] - $target}] [$driver getName]]
      bypass_clock_buffer $driver
      incr removed
    }
  }
  set pads [pad_clock_pins $targets clk tile 3 [list estimate_with_held -placement $spef] clk_tile_trim $tolerance BUFx8_ASAP7_75t_L]
  estimate_with_held -placement $spef
  foreach name [dict keys $targets] {
    puts [format "tile %s: clock pin plus the tile's insertion, less its lane's port registers: %+.1f ps" $name \
      [expr {[clock_arrival $name/clk] - [dict get $targets $name]}]]
  }
  return [list $removed $pads]
}
