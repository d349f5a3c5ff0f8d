# Take out hold cells from paths that miss setup where hold can spare them
#
# The clock-tree stage repairs hold on placement estimates, with HB delay cells
# first and buffers after them. On the chain inputs of run N44 that left a BUFx2, an
# HB4xp67 and two more BUFx2 (about 195 ps at SS) in front of the chain-in relay,
# whose setup window at SS is about 198 ps of path, so setup missed by 18.6 ps at
# global routing while the same paths held some 30 ps more than their margin at
# FF. Setup repair sizes and swaps, but takes no hold cell out. This procedure
# walks the paths that miss setup past the margin, and on each takes out the hold
# cell (a buffer named hold*) with the least delay at the fast corner, if the worst
# hold slack at its output less that delay still meets the hold margin, one cell a
# path a pass. A path with a hold cell that an earlier path of the pass passed
# through waits for the next pass, so that no two cells taken out in one pass
# share a listed path. The hold repair that follows in the stage mends what the
# other paths through a cell lose. Returns the names taken out.

# Delay of a buffer at its fastest arrival, from its input to its output (ps)
proc hold_cell_min_delay {name} {
  set in [get_pins -quiet $name/A]
  set out [get_pins -quiet $name/Y]
  if {[llength $in] != 1 || [llength $out] != 1} {
    return ""
  }
  set delays {}
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if {$a eq "" || $y eq ""} {
      return ""
    }
    lappend delays [expr {$y - $a}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Take one hold cell out, and give the net that joins its input and output the
# guides of both, so that its routing from the guides reaches every pin
# The stage calls this before incremental global routing starts: inside it, the
# router's update of the joined net stopped with GRT-0703 (run N44).
proc remove_hold_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "remove_hold_cell: no instance $name"
  }
  set guides {}
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "remove_hold_cell: $name/$pin is not connected"
    }
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
  }
  # A pin of another cell on either net finds the joined net afterwards
  set witness ""
  foreach pin {Y A} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {$witness eq "" && [$iterm getInst] ne $inst} {
        set witness $iterm
      }
    }
  }
  if {$witness eq ""} {
    error "remove_hold_cell: $name has no other cell on its nets"
  }
  # remove_buffers with an empty or unmatched list removes every buffer, so the
  # call names exactly one instance that exists
  set insts [get_cells -quiet $name]
  if {[llength $insts] != 1} {
    error "remove_hold_cell: $name does not name one instance"
  }
  remove_buffers $insts
  if {[$block findInst $name] ne "NULL"} {
    error "remove_hold_cell: $name is still there"
  }
  set joined [$witness getNet]
  if {$joined eq "NULL"} {
    error "remove_hold_cell: the cells beside $name lost their net"
  }
  $joined clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $joined $layer $via_layer $box $congested
  }
}

proc trim_hold_cells {setup_margin hold_margin {passes 4}} {
  set removed {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Read every path's hold cells first: a slack query can update timing, and the
    # path objects do not outlive that
    set paths {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      foreach point [get_property $end points] {
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
          lappend cells $cell
        }
      }
      lappend paths $cells
    }
    set chosen {}
    set blocked {}
    foreach cells $paths {
      set waits 0
      foreach cell $cells {
        if {[dict exists $blocked $cell]} {
          set waits 1
        }
      }
      if {$waits} continue
      set best ""
      set best_delay 0
      foreach cell $cells {
        set hold_slack [get_property [get_pins $cell/Y] slack_min]
        set delay [hold_cell_min_delay $cell]
        if {$hold_slack eq "" || $delay eq "" || $hold_slack - $delay < $hold_margin} continue
        # The smallest delay that hold can spare keeps the most hold margin
        if {$best eq "" || $delay < $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        dict set chosen $best $best_delay
        foreach cell $cells {
          dict set blocked $cell 1
        }
      }
    }
    if {![dict size $chosen]} {
      break
    }
    foreach cell [dict keys $chosen] {
      remove_hold_cell $cell
      lappend removed $cell
    }
    puts [format "hold trim pass %d: %d hold cells taken out of paths that miss setup" $pass [dict size $chosen]]
  }
  return $removed
}
