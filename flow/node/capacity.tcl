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
# raises every routing cell by a boost of 1.6 over its derated capacity (8
# tracks to 12), which the halving over the tiles leaves at 6 of 8, and the
# routing cells outside the tiles take region adjustments that bring them back
# by 1 / 1.6 to their plain derated capacity. The router takes a border cell of
# a region down by a fixed count of tracks rather than by the share, and that
# count underflows on a cell with no capacity left, so the cells outside the
# tiles are adjusted in blocks whose borders hold no cell with 3 free tracks or
# less under the M6 power straps and the held clock wiring (place_region); such
# cells where no block takes them, the notch and the die's last row and column
# keep the boosted capacity.
#
# History. Run N36 doubled M6 (a boost of 2, tracks over the tiles 7 of 8) and
# halved the cells outside in blocks cut into quarters round any blocked border
# cell. Its count of the tracks that special wiring takes was in thousandths of
# a track per database unit, so every cell that a strap or a held clock wire
# touched counted as full: most of the row channel kept the doubled capacity,
# global routing took 210 M6 guides through the channel at x = 370 um (N32,
# with the router's own halving: 122), and the detailed router's markers piled
# up in the channel on M2 to M4 (24,757 of 27,932 after its first iteration).
# Run N37 had the boost of 1.6 and the blocks of place_region with the same
# count, and took 174. In run N35 the first version, with one region for each
# band of rows, had left the row channel out whole.

# Adjust M6 in the routing cells [x0, x1) x [y0, y1), the region kept off the cell edges
proc adjust_cells {origin cell_um adjustment x0 x1 y0 y1} {
  lassign $origin die_x die_y
  set margin [expr {0.05 * $cell_um}]
  set region [list [expr {$die_x + $x0 * $cell_um + $margin}] [expr {$die_y + $y0 * $cell_um + $margin}] \
    [expr {$die_x + $x1 * $cell_um - $margin}] [expr {$die_y + $y1 * $cell_um - $margin}]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment $adjustment
}

# Take a block of at least 3 x 3 cells back from the boost
# The router scales the block's inner cells by the adjustment and takes its
# border cells down by a fixed count (about 5 tracks times 1 - adjustment),
# which leaves a border cell a track or two over an inner one.
proc derate_block {origin cell_um boost x0 x1 y0 y1} {
  adjust_cells $origin $cell_um [expr {1.0 - 1.0 / $boost}] $x0 $x1 $y0 $y1
}

# Whether any cell of row r in columns [x0, x1) is blocked
# blocked: row -> {first_column last_column} ranges of cells with 3 free tracks or less
proc cells_blocked {blocked r x0 x1} {
  if {![dict exists $blocked $r]} {
    return 0
  }
  foreach range [dict get $blocked $r] {
    lassign $range c0 c1
    if {$c1 >= $x0 && $c0 < $x1} {
      return 1
    }
  }
  return 0
}

# Split a run of length n into pieces of at most 16 and at least 3 cells;
# return their starts and ends, or nothing if the run is shorter than 3
proc split_run {start n} {
  if {$n < 3} {
    return {}
  }
  set pieces [expr {($n + 15) / 16}]
  set pieces_list {}
  set at $start
  for {set i 0} {$i < $pieces} {incr i} {
    set length [expr {($n - ($at - $start)) / ($pieces - $i)}]
    lappend pieces_list [list $at [expr {$at + $length}]]
    set at [expr {$at + $length}]
  }
  return $pieces_list
}

# Take the cells of a region [x0, x1) x [y0, y1) back in blocks with clear borders
# The region is cut into chunks of at most 16 columns. In each chunk, a block
# runs over rows whose first and last cells are clear, from a row clear across
# the chunk to another at least 3 rows on, at most 16 rows long; rows with a
# blocked cell may lie inside it, since the router scales inner cells without
# a fixed count. Rows that no block takes keep the boost. Return the blocks and
# the cells taken back.
proc place_region {origin cell_um boost blocked x0 x1 y0 y1} {
  set blocks 0
  set cells 0
  foreach columns [split_run $x0 [expr {$x1 - $x0}]] {
    lassign $columns a b
    set start ""
    set end ""
    for {set r $y0} {$r <= $y1} {incr r} {
      set side [expr {$r < $y1 && ![cells_blocked $blocked $r $a [expr {$a + 1}]] \
        && ![cells_blocked $blocked $r [expr {$b - 1}] $b]}]
      set clear [expr {$side && ![cells_blocked $blocked $r $a $b]}]
      if {$start ne "" && $clear && $r - $start >= 2 && $r - $start <= 15} {
        set end [expr {$r + 1}]
      }
      # Close the block at its last clear row when the sides stop or it is full
      if {$start ne "" && (!$side || $r - $start >= 16)} {
        if {$end ne ""} {
          derate_block $origin $cell_um $boost $a $b $start $end
          incr blocks
          incr cells [expr {($b - $a) * ($end - $start)}]
          set r [expr {$end - 1}]
        }
        set start ""
        set end ""
        continue
      }
      if {$start eq "" && $clear} {
        set start $r
      }
    }
  }
  return [list $blocks $cells]
}

# Set M6's layer adjustment and the region adjustments outside the tiles
# adjustment: the derating wanted on M6 everywhere, as for the other layers
proc restore_tile_upper_capacity {adjustment {boost 1.6}} {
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
    # left corner up to, not including, the one holding its upper right corner,
    # with the obstruction widened across M5's direction by M5's spacing. The
    # cells kept out reach 0.1 um further across, more than that spacing, since
    # a column halved twice would cut every horizontal track through it, and a
    # column left boosted carries no more than the columns beside it. Along M5
    # the obstruction is not widened.
    set spare [expr {int(0.1 * $dbu)}]
    lappend kept [list \
      [expr {int(floor(([$box xMin] + $ox0 - $spare - $dx0) / double($gcell)))}] \
      [expr {int(floor(([$box xMin] + $ox1 + $spare - $dx0) / double($gcell)))}] \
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
  # and vias, each counted on every row it crosses by the tracks it covers (at
  # least one). Up to run N37 this count was in thousandths of a track per
  # database unit, so that any cell that a strap or a clock wire touched was
  # taken for full and kept out of the blocks: the channel's rows with thin
  # clock lines kept the boost, and N37 took 174 M6 guides across the row
  # channel at x = 370 um.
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
          set tracks [expr {max(1, int(ceil(($high - $low) / double($dbu) / 0.064 - 0.01)))}]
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
  # Cells that cannot lie on a block's border, by row as column ranges: the router
  # keeps a border cell at 1 track at least unless it has none, where the fixed
  # count underflows, so a cell with 3 free tracks or less by this count (the
  # router widens each shape by the layer's spacing) stays off the borders
  set blocked {}
  dict for {r intervals} $taken {
    set events {}
    foreach interval $intervals {
      lassign $interval c0 c1 tracks
      lappend events [list $c0 $tracks] [list [expr {$c1 + 1}] [expr {-$tracks}]]
    }
    set events [lsort -integer -index 0 $events]
    set sum 0
    set start ""
    set ranges {}
    set i 0
    while {$i < [llength $events]} {
      set c [lindex $events $i 0]
      while {$i < [llength $events] && [lindex $events $i 0] == $c} {
        incr sum [lindex $events $i 1]
        incr i
      }
      if {$full - $sum <= 3 && $start eq ""} {
        set start $c
      } elseif {$full - $sum > 3 && $start ne ""} {
        lappend ranges [list $start [expr {$c - 1}]]
        set start ""
      }
    }
    if {[llength $ranges]} {
      dict set blocked $r $ranges
    }
  }
  # Take each region back in blocks of up to 16 x 16 cells, each with a clear border
  set cell_um [expr {$gcell / double($dbu)}]
  set origin [list [expr {$dx0 / double($dbu)}] [expr {$dy0 / double($dbu)}]]
  set_global_routing_layer_adjustment M6 [expr {1.0 - $boost * (1.0 - $adjustment)}]
  set count 0
  set taken_back 0
  set outside 0
  foreach region $regions {
    lassign $region x0 x1 y0 y1
    lassign [place_region $origin $cell_um $boost $blocked $x0 $x1 $y0 $y1] blocks cells
    incr count $blocks
    incr taken_back $cells
    incr outside [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$count == 0} {
    error "no regions outside the tiles for the M6 capacity"
  }
  puts [format "M6 over the tiles: layer adjustment %.2f; %d blocks outside %d tiles and %d M6 blockages taken back, %d of %d routing cells; %d keep the boost" \
    [expr {1.0 - $boost * (1.0 - $adjustment)}] $count $tiles $blockages $taken_back $outside [expr {$outside - $taken_back}]]
}

# The routing capacity of global routing, for the route and the repair stage alike
# Every layer from M2 up keeps the derating of the route; M6 and M7 keep more of
# their tracks, since over the tiles they carry only straight buses and the power
# straps, which the router already counts as blockage, and no pins need room for
# access there (run N28 overflowed on M6 within 25 um of the row channel with free
# tracks beyond); and M6 gets back the tracks over the tiles that the router's
# transition-layer rule takes. The repair stage's incremental routing once ran
# without the first two and with the clock nets unheld, so the row channel counted
# fuller than at global routing and the rerouted delta-tree nets went round it
# (run N38: net13997 from 140 um of guide to 486).
proc node_route_capacity {top_layer adjustment upper_adjustment} {
  set_global_routing_layer_adjustment M2-$top_layer $adjustment
  set_global_routing_layer_adjustment M6-$top_layer $upper_adjustment
  restore_tile_upper_capacity $upper_adjustment
}
