# Flat timing of the node across the tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set label "flat_timing $corner $mode"
if {$development} {
  append label " (development)"
}
set report $::env(FLAT_REPORT)
set tile_module che_tile
set tile_count $::env(FLAT_TILE_COUNT)
sta::set_thread_count $::env(THREADS)

proc cannot_run {message} {
  puts "$::label: FAIL, cannot run: $message"
  exit 2
}

proc progress {message} {
  puts [format "%s: %s (%d s)" $::label $message [expr {[clock seconds] - $::start}]]
}
set start [clock seconds]

# Check every input before the long reads
set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_NODE_NETLIST) {*}$::env(FLAT_SDC) {*}$::env(FLAT_SRAM_LIBS)]
set node_spef $::env(FLAT_NODE_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
if {$node_spef eq "" || $tile_spef eq ""} {
  if {!$development} {
    cannot_run "both SPEF files are needed (node '$node_spef', tile '$tile_spef')"
  }
  puts "$label: no parasitics and ideal clocks, so the figures are for development only"
} else {
  lappend inputs $node_spef $tile_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    cannot_run "$file does not exist"
  }
}

# Read the platform's cells at one corner and the SRAMs' typical views
# The SRAM views are typical only, so the mode's SDC derates them by 10%.
source flow/common/platform.tcl
suppress_msg 1212
if {[catch {
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  foreach file $::env(FLAT_SRAM_LIBS) {
    read_liberty $file
  }
} message]} {
  cannot_run "reading Liberty failed: $message"
}
progress "read Liberty at $corner"

# Link the node with the tile as a hierarchical module
if {[catch {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_NODE_NETLIST)
  link_design che_node
} message]} {
  cannot_run "linking failed: $message"
}
set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {[llength $tiles] != $tile_count} {
  cannot_run "found [llength $tiles] instances of $tile_module, expected $tile_count"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    cannot_run "[get_full_name $tile] did not link to the tile's netlist"
  }
}

# Stop on a cell without a timing model, other than taps, fill and decap
set leaves 0
set missing {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    set name [[$instance cell] name]
    if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      lappend missing "[get_full_name $instance] ($name)"
    }
  }
}
$instances finish
if {[llength $missing]} {
  cannot_run "[llength $missing] cells have no Liberty, first [lindex $missing 0]"
}
progress "linked $leaves cells with [llength $tiles] tiles"

# Read the node's parasitics, then each tile's under its instance
if {$node_spef ne ""} {
  if {[catch {
    read_spef $node_spef
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  } message]} {
    cannot_run "reading SPEF failed: $message"
  }
  sta::with_output_to_variable text {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    cannot_run "unexpected parasitic annotation report: $text"
  }
  set unloaded {}
  if {$unannotated || $partial} {
    sta::with_output_to_variable listing {
      report_parasitic_annotation -report_unannotated
    }
    set file [file rootname $report]_unannotated.txt
    set channel [open $file w]
    puts $channel $listing
    close $channel

    # Sort out drivers whose nets have no load: an unread input port, or a dangling
    # buffer left by repair, has no wire and so no parasitics, and times nothing
    set loaded {}
    foreach line [split $listing "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
      set pin [get_pins -quiet $line]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $line]] == 1} {
        set net [get_nets -quiet $line]
      } else {
        cannot_run "unparsed line in the parasitic annotation report: $line"
      }
      set loads 0
      if {[llength $net]} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          incr loads
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
          incr loads
        }
      }
      if {$loads} {
        lappend loaded $line
      } else {
        lappend unloaded $line
      }
    }
    if {[llength $loaded] || $partial} {
      cannot_run "[llength $loaded] loaded drivers without parasitics and $partial partially annotated, listed in $file"
    }
  }
  progress "read parasitics, every driver with a load annotated; [llength $unloaded] drivers without a load"
}

# Read the mode's constraints with the built trees, and fail on a name that matches nothing
# Development mode keeps the clocks ideal, because the node before its clock
# tree drives every sink from one unbuffered net. Note that the mean clock
# arrival of the port budgets counts the tiles' registers here, because the
# sign-off's sdc.tcl leaves out macros only in openroad.
source flow/common/checks.tcl
set ::clock_tree_built [expr {!$development}]
if {[catch {
  read_constraints $::env(FLAT_SDC)
} message]} {
  cannot_run "reading constraints failed: $message"
}
if {!$development} {
  set_propagated_clock [all_clocks]
}
progress "read constraints"

# Time setup at the slow corner and hold at both
set checks {}
if {$corner eq "ss"} {
  lappend checks setup max
}
lappend checks hold min
set boundary [get_pins -of_objects $tiles]
set pass 1
set figures {}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "$label\nnode [file normalize $::env(FLAT_NODE_NETLIST)]\ntile [file normalize $::env(FLAT_TILE_NETLIST)]"
puts $channel "constraints $::env(FLAT_SDC)\nparasitics '$node_spef' '$tile_spef'"
if {[info exists unloaded]} {
  puts $channel "drivers without a load, so without parasitics: [llength $unloaded] ([join [lrange $unloaded 0 9] {, }])"
}
puts $channel ""
close $channel
foreach {check side} $checks {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$worst < 0} {
    set pass 0
  }
  progress [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]

  # Report the worst paths, then those that enter or leave a tile
  # The second search frees the paths of the first, so each list is reported before the next search.
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pin} -digits 1 >> $report
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    cannot_run "no $check path crosses a tile boundary"
  }
  foreach end [lrange $ends 0 4] {
    set from [get_full_name [[[$end path] start_path] pin]]
    set to [get_full_name [$end pin]]
    puts [format "%s: %s across a tile %.1f ps, %s to %s" $label $check [sta::time_sta_ui [$end slack]] $from $to]
  }
  set crossing [sta::time_sta_ui [[lindex $ends 0] slack]]
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps (across tiles %.1f ps)" $check $worst $total $crossing]
  sta::redirect_file_append_begin $report
  puts "\nWorst $check paths across a tile boundary"
  sta::report_path_ends $ends
  sta::redirect_file_end
  progress "reported the worst $check paths"
}
puts "$label: wrote $report"
puts "$label: [expr {$pass ? "PASS" : "FAIL"}], [join $figures ", "]"
exit [expr {$pass ? 0 : 1}]
