# che_tile abstract and timing views

source flow/common/platform.tcl
source flow/common/checks.tcl
set view $::env(VIEW)
stage_start views_$view
set views $::env(BUILD_DIR)/views
file mkdir $views

read_db $::env(VIEW_SOURCE)

# Write the abstract once, from the same database as the timing views
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  puts "wrote $views/$::env(DESIGN).lef"
  exit
}

# Read one corner only; with several, every view gets the slow clock-to-output
read_corners $view
source flow/common/rc.tcl
setup_routing $::env(TOP_LAYER)

# Drop the port drivers, which write_timing_model would count into every arc
set view_sdc $views/$::env(DESIGN)_view.sdc
set channel [open $view_sdc w]
foreach file $::env(SDC_FILES) {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $channel $line
    }
  }
  close $source
}
close $channel
read_constraints $view_sdc
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$view.lib
puts "wrote $views/$::env(DESIGN)_$view.lib"
