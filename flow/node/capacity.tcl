# Global routing capacity of M6 over the tiles
#
# The global router halves the capacity of a layer over any macro that
# obstructs the layer below it, when the layer's default via is longer than 0.8
# of its pitch ("transition layers", kept free for fat vias down into the
# macro). In the kit, VIA67's M6 landing is 0.054 um long against the 0.064 um
# pitch, so M6 is such a layer, and over the tiles, which obstruct M1 to M5,
# the router counted at most 3 of the 8 M6 tracks in each 0.57 um routing cell
# (run N32's congestion report: capacity 3 or less on every overflowing
# horizontal edge over a tile, against 25 to 27 in the row channel). No signal
# via goes down into a tile: the tile owns M1 to M5, and the top's only vias
# there are the power vias to the tile's M5 pins, which the router already
# counts as blockage. Global routing therefore sent the lanes' buses round the
# tiles (net14936 of run N32 went up to the die's north margin, 944 um of guide
# for 121 um of pin box), and the detailed router followed those guides.
#
# The router has no switch for this, and only the layer adjustment can raise a
# layer's capacity, everywhere at once. So M6 takes a layer adjustment that
# doubles what the halving left and derates it by the flow's own M6
# adjustment, and the routing cells outside the tiles take region adjustments
# of one half, which bring them back to their plain derated capacity. The
# router treats the first and last row and column of a region by a fixed count
# of tracks rather than by half (about 1.5 times too high), so each region's
# border rows and columns are halved once more, and a cell left at no capacity
# must never lie on a region's border, where that count would underflow. The
# regions therefore stop short of the rows where the M6 power straps or the
# held clock wiring leave a cell at the region's border with 2 free tracks or
# less, of the notch and of the die's last row and column, which keep the
# doubled capacity.

# Halve M6 in the routing cells [x0, x1) x [y0, y1), the region kept off the cell edges
proc halve_cells {origin cell_um x0 x1 y0 y1} {
  lassign $origin die_x die_y
  set margin [expr {0.05 * $cell_um}]
  set region [list [expr {$die_x + $x0 * $cell_um + $margin}] [expr {$die_y + $y0 * $cell_um + $margin}] \
    [expr {$die_x + $x1 * $cell_um - $margin}] [expr {$die_y + $y1 * $cell_um - $margin}]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.5
}

# Whether a row holds a cell in columns [x0, x1) with 2 free tracks or less
# taken: row -> {first_column last_column tracks} intervals; full: tracks in a cell
proc row_blocked {taken full r x0 x1} {
  if {![dict exists $taken $r]} {
    return 0
  }
  set events {}
  foreach interval [dict get $taken $r] {
    lassign $interval c0 c1 tracks
    if {$c1 < $x0 || $c0 >= $x1} continue
    lappend events [list [expr {max($c0, $x0)}] $tracks] [list [expr {min($c1, $x1 - 1) + 1}] [expr {-$tracks}]]
  }
  set sum 0
  set last ""
  foreach event [lsort -integer -index 0 $events] {
    lassign $event c delta
    if {$last ne "" && $c != $last && $full - $sum <= 2} {
      return 1
    }
    incr sum $delta
    set last $c
  }
  return 0
}

# Halve a region and once more its border rows and columns
proc halve_region {origin cell_um x0 x1 y0 y1} {
  halve_cells $origin $cell_um $x0 $x1 $y0 $y1
  if {$y1 - $y0 > 2} {
    halve_cells $origin $cell_um $x0 $x1 $y0 [expr {$y0 + 1}]
    halve_cells $origin $cell_um $x0 $x1 [expr {$y1 - 1}] $y1
  }
  if {$x1 - $x0 > 2} {
    halve_cells $origin $cell_um $x0 [expr {$x0 + 1}] $y0 $y1
    halve_cells $origin $cell_um [expr {$x1 - 1}] $x1 $y0 $y1
  }
  # A region two cells wide or tall or less is all border
  if {$y1 - $y0 <= 2 || $x1 - $x0 <= 2} {
    halve_cells $origin $cell_um $x0 $x1 $y0 $y1
  }
}

# Set M6's layer adjustment and the region adjustments outside the tiles
# adjustment: the derating wanted on M6 everywhere, as for the other layers
proc restore_tile_upper_capacity {adjustment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [$block getGCellTileSize]
  if {$gcell <= 0} {
    error "no routing cell size in the database"
  }
  set die [$block getDieArea]
  set dx0 [$die xMin]
  set dy0 [$die yMin]
  # The die's last row and column stay out (the router's edges end there)
  set columns [expr {([$die xMax] - $dx0) / $gcell - 1}]
  set rows [expr {([$die yMax] - $dy0) / $gcell - 1}]
  set tile_master [[ord::get_db] findMaster che_tile]
  if {$tile_master eq "NULL"} {
    error "no tile master for the M6 capacity"
  }
  # The tile's M5 obstruction, which makes M6 a transition layer over it
  set obstruction ""
  foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set obstruction $box
    }
  }
  if {$obstruction eq ""} {
    error "the tile has no M5 obstruction; the M6 capacity needs no restoring"
  }
  set width [$tile_master getWidth]
  set height [$tile_master getHeight]
  # Cells kept out of the regions, as [x0, x1) x [y0, y1) ranges: those that the
  # router halves over each tile, and those under any M6 blockage (rounded outwards)
  set kept {}
  set tiles 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    lassign [list [$obstruction xMin] [$obstruction xMax] [$obstruction yMin] [$obstruction yMax]] ox0 ox1 oy0 oy1
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "tile [$inst getName] has orientation $orient"
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $ox1}] [expr {$width - $ox0}]] ox0 ox1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $oy1}] [expr {$height - $oy0}]] oy0 oy1
    }
    # The router halves the cells from the one holding the obstruction's lower
    # left corner up to, not including, the one holding its upper right corner
    lappend kept [list \
      [expr {int(floor(([$box xMin] + $ox0 - $dx0) / double($gcell)))}] \
      [expr {int(floor(([$box xMin] + $ox1 - $dx0) / double($gcell)))}] \
      [expr {int(floor(([$box yMin] + $oy0 - $dy0) / double($gcell)))}] \
      [expr {int(floor(([$box yMin] + $oy1 - $dy0) / double($gcell)))}]]
    incr tiles
  }
  if {$tiles != 16} {
    error "found $tiles tiles for the M6 capacity, not 16"
  }
  set blockages 0
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
    lappend kept [list \
      [expr {int(floor(([$box xMin] - $dx0) / double($gcell))) - 1}] \
      [expr {int(ceil(([$box xMax] - $dx0) / double($gcell))) + 1}] \
      [expr {int(floor(([$box yMin] - $dy0) / double($gcell))) - 1}] \
      [expr {int(ceil(([$box yMax] - $dy0) / double($gcell))) + 1}]]
    incr blockages
  }
  # Tracks that special wiring takes on M6, by row as column intervals: the
  # power straps' wires (their vias lie on them) and the held clock nets' wires
  # and vias, each counted on every row it crosses with one track to spare
  set full [expr {int(floor($gcell / 64.0 * 1000.0 / $dbu))}]
  set taken {}
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {$supply} continue
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {"M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne "M6"} {
          continue
        } elseif {$supply} {
          incr straps
        }
        set c0 [expr {int(floor(([$box xMin] - $dx0) / double($gcell)))}]
        set c1 [expr {int(floor(([$box xMax] - $dx0) / double($gcell)))}]
        set r0 [expr {int(floor(([$box yMin] - $dy0) / double($gcell)))}]
        set r1 [expr {int(floor(([$box yMax] - $dy0) / double($gcell)))}]
        for {set r $r0} {$r <= $r1} {incr r} {
          set low [expr {max([$box yMin], $dy0 + $r * $gcell)}]
          set high [expr {min([$box yMax], $dy0 + ($r + 1) * $gcell)}]
          set tracks [expr {int(ceil(($high - $low) * $dbu / 1000.0 / 0.064)) + 1}]
          dict lappend taken $r [list $c0 $c1 $tracks]
        }
      }
    }
  }
  if {$straps == 0} {
    error "no M6 power straps found for the M6 capacity"
  }
  # Complement of the kept cells in bands of rows, each band cut into runs of columns
  set breaks [list 0 $rows]
  foreach range $kept {
    lappend breaks [expr {max(0, min($rows, [lindex $range 2]))}] [expr {max(0, min($rows, [lindex $range 3]))}]
  }
  set breaks [lsort -integer -unique $breaks]
  set regions {}
  foreach low [lrange $breaks 0 end-1] high [lrange $breaks 1 end] {
    set covered {}
    foreach range $kept {
      lassign $range x0 x1 y0 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend covered [list $x0 $x1]
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend regions [list $x $x0 $low $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $columns} {
      lappend regions [list $x $columns $low $high]
    }
  }
  # Cut each region into runs of rows whose border cells can all be halved: no
  # strap row, no blocked cell in its first or last column, and no blocked cell
  # in the run's first or last row
  set cell_um [expr {$gcell / double($dbu)}]
  set origin [list [expr {$dx0 / double($dbu)}] [expr {$dy0 / double($dbu)}]]
  set_global_routing_layer_adjustment M6 [expr {1.0 - 2.0 * (1.0 - $adjustment)}]
  set count 0
  foreach region $regions {
    lassign $region x0 x1 y0 y1
    set runs {}
    set start -1
    for {set y $y0} {$y <= $y1} {incr y} {
      set free [expr {$y < $y1 && ![row_blocked $taken $full $y $x0 [expr {$x0 + 1}]]
        && ![row_blocked $taken $full $y [expr {$x1 - 1}] $x1]}]
      if {$free && $start < 0} {
        set start $y
      } elseif {!$free && $start >= 0} {
        lappend runs [list $start $y]
        set start -1
      }
    }
    foreach run $runs {
      lassign $run a b
      while {$a < $b && [row_blocked $taken $full $a $x0 $x1]} { incr a }
      while {$b > $a && [row_blocked $taken $full [expr {$b - 1}] $x0 $x1]} { incr b -1 }
      if {$a < $b} {
        halve_region $origin $cell_um $x0 $x1 $a $b
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no regions outside the tiles for the M6 capacity"
  }
  puts [format "M6 over the tiles: layer adjustment %.2f; %d regions outside %d tiles and %d M6 blockages halved" \
    [expr {1.0 - 2.0 * (1.0 - $adjustment)}] $count $tiles $blockages]
}
