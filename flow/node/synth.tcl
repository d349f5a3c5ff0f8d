# Node synthesis
yosys -import
source flow/common/platform.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Read the kit's cells and the SRAMs as black boxes
set libs [corner_libs ss]
foreach lib [concat $libs $::env(NODE_SRAM_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the node with the tile as a hard macro
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top che_node \
  --blackboxed-module che_tile {*}$::env(NODE_RTL)
setattr -unset init
hierarchy -check -top che_node

# Keep each tile's lane registers apart
# The 16 lanes register the same commands, and merging equal flops would leave
# one register driving all 16 tiles across the die.
yosys proc
yosys flatten
setattr -set keep 1 {w:*u_lane.*} {%ci:+[Q]} {t:$*dff*} %i
select -count {w:*u_lane.*} {%ci:+[Q]} {t:$*dff*} %i

# Build fast adders, as the tile does
synth -top che_node -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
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
abc -D $::env(NODE_CLOCK_PERIOD) -script flow/common/abc_delay.script -constr $constraints {*}$lib_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants and isolate ports
hilomap -singleton -hicell {*}$platform_tie_high -locell {*}$platform_tie_low
insbuf -buf {*}$platform_buffer

# Drop the tile's parameters, which its hard view does not carry
# Elaboration also attaches the generate variable b to the black box.
setparam -unset BUTTERFLIES -unset b t:che_tile

# Stop on anything unmapped or lost
check -assert -mapped
select -assert-count 16 t:che_tile
select -assert-count 2 t:fakeram_256x128
select -assert-count 4 t:fakeram_256x64

# Report cells and area
tee -o $reports/1_synth_stat.txt stat {*}$lib_args
tee -a $reports/1_synth_stat.txt select -count t:ICG*
tee -a $reports/1_synth_stat.txt select -count t:DFFHQN*

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.partial
file rename -force $build/1_synth.v.partial $build/1_synth.v
puts "wrote $build/1_synth.v"
