# che_tile synthesis

yosys -import
source flow/common/platform.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Read the kit's cells as black boxes, so the RTL's clock gates resolve
set libs [corner_libs ss]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL in file-list order
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {![file exists $line]} {
    error "RTL file missing: $line"
  }
  lappend files $line
}
close $list
read_slang --top $::env(DESIGN) {*}$files
hierarchy -check -top $::env(DESIGN)

# Build fast adders; the kit's FAx1 and HAxp5 map was 160 ps slower
synth -top $::env(DESIGN) -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name every flop after the bit it drives, to ease equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQNx1, which has a scan twin
set dont_use {}
foreach pattern $platform_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [flop_lib ss] {*}$dont_use
opt

# Map logic for delay over all three Vts
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $platform_buffer 0]"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD) -script flow/common/abc_delay.script -constr $constraints {*}$lib_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and isolate ports
hilomap -singleton -hicell {*}$platform_tie_high -locell {*}$platform_tie_low
insbuf -buf {*}$platform_buffer
check -assert -mapped

# Report cells and area
tee -o $reports/1_synth_stat.txt stat {*}$lib_args
tee -a $reports/1_synth_stat.txt select -count t:ICG*
tee -a $reports/1_synth_stat.txt select -count t:DFFHQN*

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.partial
file rename -force $build/1_synth.v.partial $build/1_synth.v
puts "wrote $build/1_synth.v"
