# Node scan chains
source flow/scan/scan.tcl

# Stitch 16 core chains, each through its tile and then a band of the top's
# flops, and the configuration chain on cfg_clk
# Each tile heads its chain, so its scan_in stays on the chain's input port as in
# the RTL. Bands of 20 um keep each share compact and set the order inside it, and
# no chain ends on a synchronizer's first stage.
proc stitch_node_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock
  set cfg_names {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    dict set cfg_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core_flops {}
  set cfg_flops {}
  foreach flop [scan_flops] {
    if {[dict exists $cfg_names [$flop getName]]} {
      lappend cfg_flops $flop
    } else {
      lappend core_flops $flop
    }
  }

  # Find the tiles by index
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "che_tile"} continue
    if {[regexp {(?:u_tile_|g_tile\\?\[)(\d+)} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }

  # Cut the flops into 16 shares along bands, and give each tile the share with an
  # end nearest its pins, the closest pairs first, so the tile's scan_out reaches its
  # share's first flop over a short wire (run N16: 663 ps on one wire to a far share)
  set core_flops [scan_order $core_flops 20.0]
  set share [expr {int(ceil([llength $core_flops] / 16.0))}]
  set shares {}
  for {set index 0} {$index < 16} {incr index} {
    lappend shares [lrange $core_flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  }
  set pairs {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $tiles $chain]} {
      error "no tile $chain for scan chain $chain"
    }
    set box [[[dict get $tiles $chain] findITerm scan_out] getBBox]
    for {set index 0} {$index < 16} {incr index} {
      set members [lindex $shares $index]
      set distance {}
      foreach end [list [lindex $members 0] [lindex $members end]] {
        lassign [$end getLocation] x y
        lappend distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      }
      lappend pairs [list [tcl::mathfunc::min {*}$distance] $chain $index]
    }
  }
  set given {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain index
    if {[dict exists $given $chain] || [dict exists $taken $index]} continue
    dict set given $chain $index
    dict set taken $index $chain
    puts [format "scan chain %d: tile %d takes share %d, %.1f um from its scan_out" $chain $chain $index \
      [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set members [lindex $shares [dict get $given $chain]]
    scan_stitch "scan_in\[$chain\]" "scan_out\[$chain\]" $members $::env(BUILD_DIR)/scan_chain_$chain.txt {*stage1*} 20.0 \
      [dict get $tiles $chain]
  }
  scan_stitch {scan_in[16]} {scan_out[16]} $cfg_flops $::env(BUILD_DIR)/scan_chain_16.txt {*stage1*}

  # The net from each tile's scan_out to its chain keeps the RTL's name, which is
  # the chain's output port: a netlist would read it as that port. Rename it.
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[[dict get $tiles $chain] findITerm scan_out] getNet]
    if {[$net getName] eq "scan_out\[$chain\]" && ![llength [$net getBTerms]]} {
      $net rename scan_tile_${chain}_out
    }
  }
  foreach bterm [$block getBTerms] {
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL" && $other ne [$bterm getNet]} {
      error "net [$other getName] shares its name with a port but is not its net"
    }
  }
}

# Order a core chain's flops after the clock tree, one clock leaf at a time
# Flops stitched by location alone sat on leaves up to 30 ps apart, and their
# scan-in pins took 10,373 of the 16,731 hold buffers of run N26, though each hop
# holds about 15 to 25 ps at FF on an ideal clock. A hop inside one leaf shares
# its whole clock path, so the derates cost it nothing. From the leaf nearest the
# tile's scan_out, take the nearest leaf whose clock rises by at most rise_ff and
# rise_ss ps from the last, unless the nearest of all lies more than reach um
# closer, and walk each leaf's flops by distance.
proc clock_order {start flops rise_ff rise_ss reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach_dbu [expr {$reach * $dbu}]

  # Group the flops by the net on their clock pins
  set leaves [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend leaves [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set groups {}
  foreach name [lsort [dict keys $leaves]] {
    set members [dict get $leaves $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [flop_point $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set pin [[lindex $members 0] getName]/CLK
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [clock_arrival_at $pin ff] [clock_arrival_at $pin ss] $members]
  }

  # Pick the leaves in turn
  set ordered {}
  set current $start
  set current_arrival {}
  set used [lrepeat [llength $groups] 0]
  set forced 0
  for {set step 0} {$step < [llength $groups]} {incr step} {
    set best -1
    set best_distance 1e30
    set nearest -1
    set nearest_distance 1e30
    lassign $current x y
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[lindex $used $index]} continue
      lassign [lindex $groups $index] gx gy ff ss
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      if {$distance >= $best_distance} continue
      if {$current_arrival ne ""} {
        lassign $current_arrival current_ff current_ss
        if {$ff - $current_ff > $rise_ff || $ss - $current_ss > $rise_ss} continue
      }
      set best $index
      set best_distance $distance
    }
    if {$best < 0 || $best_distance > $nearest_distance + $reach_dbu} {
      set best $nearest
      incr forced
    }
    lset used $best 1
    lassign [lindex $groups $best] gx gy ff ss members
    set current_arrival [list $ff $ss]

    # Walk the leaf's flops by distance
    set left $members
    while {[llength $left]} {
      set pick 0
      set pick_distance 1e30
      lassign $current x y
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [flop_point [lindex $left $index]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
      }
      set flop [lindex $left $pick]
      lappend ordered $flop
      set current [flop_point $flop]
      set left [lreplace $left $pick $pick]
    }
  }
  return [list $ordered $forced [llength $groups]]
}

proc flop_point {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count the hops of a chain that change clock leaf, and those whose clock rises
# more than rise_ff ps at FF
proc chain_hops {flops rise_ff} {
  set changes 0
  set climbs 0
  set previous ""
  set previous_net ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set arrival [clock_arrival_at [$flop getName]/CLK ff]
    if {$previous ne ""} {
      if {$net ne $previous_net} {
        incr changes
      }
      if {$arrival - $previous > $rise_ff} {
        incr climbs
      }
    }
    set previous $arrival
    set previous_net $net
  }
  return [list $changes $climbs]
}

# Stitch the 16 core chains again in clock order, keeping each chain's tile head,
# its last flop and its members, and drop the buffers that fed old scan inputs
proc restitch_node_chains {rise_ff rise_ss reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total_changes_before 0
  set total_climbs_before 0
  set total_changes_after 0
  set total_climbs_after 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set file $::env(BUILD_DIR)/scan_chain_$chain.txt
    set channel [open $file]
    set members {}
    foreach line [split [read $channel] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set name [lindex [split $line " "] 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan chain $chain: no instance $name"
      }
      lappend members $inst
    }
    close $channel
    set head [lindex $members 0]
    if {[[$head getMaster] getName] ne "che_tile"} {
      error "scan chain $chain does not start on a tile"
    }
    set last [lindex $members end]
    set flops [lrange $members 1 end-1]

    set old_nets {}
    foreach flop [concat $flops [list $last]] {
      set net [[$flop findITerm SI] getNet]
      if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
      }
    }
    set before [chain_hops [concat $flops [list $last]] $rise_ff]

    set box [[$head findITerm scan_out] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [clock_order $start $flops $rise_ff $rise_ss $reach] ordered forced leaves
    set ordered [concat [list $head] $ordered [list $last]]
    set head_in [[$head findITerm scan_in] getNet]
    scan_link "scan_in\[$chain\]" $ordered $file
    # The tile goes back on the net it had, the output of the port buffer that
    # placement put on scan_in[k]: linked to the port's own net, it left that
    # buffer driving nothing and 9 ports with no buffer in sign-off run SN8 on N45
    set port_in [port_net "scan_in\[$chain\]"]
    if {$head_in ne "NULL" && $head_in ne $port_in} {
      set si [$head findITerm scan_in]
      $si disconnect
      $si connect $head_in
    }
    set after [chain_hops [lrange $ordered 1 end] $rise_ff]

    # Drop what fed the old scan inputs and now drives nothing
    foreach name [dict keys $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_unloaded $net
      }
    }
    puts [format "scan chain %d restitched by clock leaf: %d flops on %d leaves, %d leaves taken by distance; leaf changes %d before, %d after; hops rising over %.1f ps at FF %d before, %d after" \
      $chain [llength $ordered] $leaves $forced [lindex $before 0] [lindex $after 0] $rise_ff [lindex $before 1] [lindex $after 1]]
    lassign $before changes climbs
    incr total_changes_before $changes
    incr total_climbs_before $climbs
    lassign $after changes climbs
    incr total_changes_after $changes
    incr total_climbs_after $climbs
  }
  puts "scan chains restitched: leaf changes $total_changes_before before, $total_changes_after after; hops rising over $rise_ff ps at FF $total_climbs_before before, $total_climbs_after after"
}
