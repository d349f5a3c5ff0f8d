# Old guides for the nets that a repair changes on the routed node
#
# The incremental global router sends a changed net of the row channel round the
# cells that the route stage's congestion iterations left costly, even where its
# own old path is free again (run N39: net14022 from 140 um of guide to 450 um),
# and a repair that judged the net on placement estimates then misses on the
# routed extraction (last-repair stage on N45's bridged repair round: setup from
# -71.5 ps to -140.6 ps with 883 nets routed again on the incremental router's
# guides). A changed net takes the old guides of the nets that its pins were on
# before, where those reach its pins: if its pins are the same (a resized or moved
# cell), unless a moved pin needs a bridge and the new guides are shorter than the
# old ones with it, and otherwise (a net split by a new buffer) where its new
# guides are over 1.25 times as long as the old ones with the bridges that join its
# new pins to them. A bridge reaches at most 100 um; a net with a pin further off
# keeps its new guides. The repair stage (eco.tcl) does the same inline.

proc guides_length {guides} {
  set length 0
  foreach guide $guides {
    set box [lindex $guide 2]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  return $guides
}

proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# The old guides of each changed net's former nets, read while the incremental
# routing still holds them, as {net {old nets} ...} and {old net guides ...}
proc collect_old_guides {touched pins_before} {
  set block [ord::get_db_block]
  set old_net_of_pin {}
  dict for {name pins} $pins_before {
    foreach pin $pins {
      dict set old_net_of_pin $pin $name
    }
  }
  set sources {}
  set old_guides {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set olds {}
    foreach pin [pin_names $net] {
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
        dict set old_guides $old [expr {$old_net eq "NULL" ? {} : [net_guides $old_net]}]
      }
    }
  }
  return [list $sources $old_guides]
}

# The pins of a net outside the guides widened by the reach, as {x y}
proc pins_off_guides {net guides reach} {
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

# Guides joining a point to the nearest guide, as {distance guides}, or nothing
# beyond the reach: the rectangle from the point to the guide, widened by a routing
# cell, on every layer up to the guide's, or up to the top layer past 20 um, since
# such a bridge may cross a tile whose obstructions cover the layers up to M5
proc guide_bridge {point guides gcell reach top_layer} {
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
  lassign $best distance nx ny layer
  set tech [ord::get_db_tech]
  set top_level [$layer getRoutingLevel]
  if {$distance > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  }
  set bridges {}
  for {set level 1} {$level <= $top_level} {incr level} {
    set routing [$tech findRoutingLayer $level]
    set box [odb::new_Rect [expr {min($x, $nx) - $gcell}] [expr {min($y, $ny) - $gcell}] \
      [expr {max($x, $nx) + $gcell}] [expr {max($y, $ny) + $gcell}]]
    lappend bridges [list $routing $routing $box 0]
  }
  return [list $distance $bridges]
}

# After the incremental routing: give each changed net its old guides where they
# serve, and report what was taken
proc restore_old_guides {collected pins_before top_layer label} {
  lassign $collected sources old_guides
  set block [ord::get_db_block]
  set gcell [$block getGCellTileSize]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set counts [dict create same 0 split 0 bridged 0 new 0]
  dict for {name olds} $sources {
    set net [$block findNet $name]
    set guides {}
    foreach old $olds {
      lappend guides {*}[dict get $old_guides $old]
    }
    if {$net eq "NULL" || ![llength $guides]} {
      dict incr counts new
      continue
    }
    set new_length [guides_length [net_guides $net]]
    set same [expr {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_names $net]}]
    set joined 1
    set bridge_length 0
    set bridges {}
    foreach point [pins_off_guides $net $guides $gcell] {
      set bridge [guide_bridge $point $guides $gcell $reach $top_layer]
      if {![llength $bridge]} {
        set joined 0
        break
      }
      lassign $bridge distance boxes
      incr bridge_length $distance
      lappend bridges {*}$boxes
    }
    set bridged_length [expr {[guides_length $guides] + $bridge_length}]
    if {!$joined || ($same ? ($bridge_length > 0 && $new_length < $bridged_length)
                           : $new_length <= 1.25 * $bridged_length)} {
      dict incr counts new
      continue
    }
    $net clearGuides
    foreach guide [concat $guides $bridges] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict incr counts [expr {$same ? "same" : "split"}]
    if {[llength $bridges]} {
      dict incr counts bridged
    }
  }
  puts [format "%s: old guides for %d changed nets with their old pins and %d split ones, bridged on %d; %d keep the new ones" \
    $label [dict get $counts same] [dict get $counts split] [dict get $counts bridged] [dict get $counts new]]
  return $counts
}

# Changed nets whose guides more than doubled to over 100 um, the longest ten listed
proc report_longer_guides {touched lengths_before label} {
  set block [ord::get_db_block]
  set longer {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $lengths_before $name]} continue
    set before [dict get $lengths_before $name]
    set after [guides_length [net_guides $net]]
    if {$before > 0 && $after > 2 * $before && $after > 100000} {
      lappend longer [list $name [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
    }
  }
  puts "$label: [llength $longer] changed nets more than doubled their guide length to over 100 um"
  foreach entry [lrange [lsort -real -decreasing -index 2 $longer] 0 9] {
    lassign $entry name before after
    puts [format "  %s: %.1f um of guide, was %.1f" $name $after $before]
  }
}
