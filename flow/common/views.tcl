# Abstract and timing views of a routed level

# Copy the SDC files into one, without the port drivers, which
# write_timing_model would count into every arc. Drop the functional mode's
# case analysis on scan_en too, so that the view keeps the scan enable's
# checks for the level above's shift mode.
proc view_constraints {files path} {
  set channel [open $path w]
  foreach file $files {
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {[string match "*set_driving_cell*" $line]} {
        continue
      }
      if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
        continue
      }
      puts $channel $line
    }
    close $source
  }
  close $channel
  return $path
}

# Write one view of the loaded level: lef or a corner's Liberty
proc write_level_view {view sdc_files spef_files propagated} {
  set design $::env(DESIGN)
  set views $::env(BUILD_DIR)/views
  file mkdir $views

  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "wrote $views/$design.lef"
    return
  }

  if {$propagated} {
    set ::clock_tree_built 1
  }
  read_constraints [view_constraints $sdc_files $views/${design}_view.sdc]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  if {[llength $spef_files]} {
    foreach spef $spef_files {
      lassign $spef file path
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  puts "wrote $views/${design}_$view.lib"
}
