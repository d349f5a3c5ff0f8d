# Technology mapping shared by both levels
# Expects libs, build, reports, clock_period and the platform variables.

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
abc -D $clock_period -script flow/common/abc_delay.script -constr $constraints {*}$lib_args {*}$dont_use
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

