# Node clock distribution and repair
set node_corners {ss ff}
source $::env(NODE_FLOW)/read_views.tcl
source $::env(NODE_FLOW)/scan_chains.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
stage_start 4_cts
read_db $::env(BUILD_DIR)/3_place.odb
source $::env(BUILD_DIR)/outline.tcl
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)
node_clock_layers $::env(NODE_TOP_LAYER)
read_constraints $::env(NODE_SDC)
set_platform_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_point $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
proc split_gates {pins size reach} {
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set groups {}
  set group {}
  foreach entry [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_point $pin] $axis]}]] {
    lassign $entry pin position
    if {[llength $group] && ([llength $group] >= $size || $position - $start > $reach)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $position
    }
    lappend group $pin
  }
  lappend groups $group
  return $groups
}

# Take every sink off the clock port's net
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
set register_pins {}
set sram_pins {}
set tile_pins {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {[string match fakeram_* [$master getName]]} {
    lappend sram_pins $iterm
  } elseif {[$master getName] eq "che_tile"} {
    dict set tile_pins [[$iterm getInst] getName] $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend register_pins $iterm
  } else {
    error "unexpected sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the clock port's net"
  }
  $iterm disconnect
}
puts "took [llength $register_pins] register and gate, [llength $sram_pins] SRAM and [dict size $tile_pins] tile clock pins off the port"

# Find the tap units
# A column unit feeds the column's upper and lower tile from a point in the row
# channel under their clock pins, and its registers from a root at the same
# point. An east unit does the same for L7 or L8 in the strip. The hub gets a
# unit for each 53 um square of its own registers.
set row_y [expr {$row_channel_y0 + $row_channel / 2.0}]
set strip_y [expr {$row_channel_y0 + ($notch_y - $margin_um - $row_channel_y0) / 2.0}]
set units {}
proc tile_pin_of {index} {
  foreach name [dict keys $::tile_pins] {
    if {[regexp "g_tile\\\\?\\\[$index\\\\?\\\]" $name]} {
      return [dict get $::tile_pins $name]
    }
  }
  error "no clock pin for tile $index"
}
for {set column 0} {$column < 7} {incr column} {
  set upper [tile_pin_of $column]
  set lower [tile_pin_of [expr {$column + 7}]]
  set x [lindex [pin_point $upper] 0]
  dict set units column_$column [dict create point [list $x $row_y] tiles [list $upper $lower]]
}
foreach index {14 15} {
  set pin [tile_pin_of $index]
  dict set units east_$index [dict create point [list [lindex [pin_point $pin] 0] $strip_y] tiles [list $pin]]
}
set hub_pitch 53.0
set hub_cells {}
foreach iterm $register_pins {
  lassign [pin_point $iterm] x y
  if {$x < $hub_x0 || $x > $hub_x1} continue
  set key [expr {int(($x - $hub_x0) / $hub_pitch)}],[expr {int($y / $hub_pitch)}]
  dict lappend hub_cells $key [list $x $y]
}
foreach key [lsort [dict keys $hub_cells]] {
  set points [dict get $hub_cells $key]
  if {[llength $points] < 40} continue
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  dict set units hub_[string map {, _} $key] [dict create point [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]] tiles {}]
}
puts "[dict size $units] tap units: [dict keys $units]"

# Root the distribution in the row channel above the clock port
# The port sits on the south edge in the channel between L5 and L6, which no
# interface claims, and its stem runs up that channel to the root.
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root [list $port_x $row_y]
set line_master BUFx12f_ASAP7_75t_L
set segment 95.0
set stem_segments [expr {max(1, int(ceil(($row_y - $margin_um) / $segment)))}]
set net $port_net
for {set hop 0} {$hop <= $stem_segments} {incr hop} {
  set y [expr {$margin_um + 1.0 + ($row_y - $margin_um - 1.0) * $hop / $stem_segments}]
  set net [clock_buffer $line_master clk_stem_$hop $port_x $y $net]
}
set root_net $net
puts [format "clock root at (%.1f, %.1f) after a stem of %d buffers from the port" $port_x $row_y [expr {$stem_segments + 1}]]

# Run a line of equal length from the root to every tap point
# Each line is a buffer beside the root and then equal segments to the tap,
# the last buffer being the tap point. Equal wire and equal cells give every
# tap the same arrival at every corner.
set length 0.0
dict for {name unit} $units {
  set length [expr {max($length, [distance $root [dict get $unit point]])}]
}
set length [expr {$length + 2.0}]
set segments [expr {int(ceil($length / $segment))}]
puts [format "clock lines: %.1f um in %d segments of %.1f um" $length $segments [expr {$length / $segments}]]
dict for {name unit} $units {
  set net [clock_buffer $line_master clk_${name}_line_0 {*}$root $root_net]
  set hop 1
  foreach point [line_points $root [dict get $unit point] $length $segments] {
    set net [clock_buffer $line_master clk_${name}_line_$hop {*}$point $net]
    incr hop
  }
  dict set units $name feed $net
  foreach pin [dict get $unit tiles] {
    $pin connect $net
  }
  set tap [clock_buffer $line_master clk_${name}_tap {*}[dict get $unit point] $net]
  dict set units $name tap $tap
}

# Hang every register and gate on its nearest tap
set counts {}
foreach iterm $register_pins {
  set point [pin_point $iterm]
  set best ""
  dict for {name unit} $units {
    set d [distance $point [dict get $unit point]]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  $iterm connect [dict get $units $best tap]
  dict incr counts $best
}
dict for {name count} $counts {
  puts "tap $name: $count clock pins"
}
detailed_placement

# Build a local tree under each tap and under every clock gate
# Listing the nets keeps the lines as they are. The gated nets are listed too,
# since a gate's net that is left out gets no tree at all.
set clock_nets [dict values [dict map {name unit} $units {[dict get $unit tap] getName}]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
lappend clock_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -macro_clustering_max_diameter 50 -macro_clustering_size 10
detailed_placement

# Split the leaves that run far along a row
# The pilot input registers lie along the south band, and one leaf of their
# gate's tree reached 177 um from one BUFx8 (run SN6: 83.4 ps of clock slew at TT
# and 45.8 ps of port skew at that leaf's far end). The sinks of a leaf that spans
# more than the limit are cut along its long axis into groups of at most the
# reach. The leaf buffer keeps the first group and moves to its centre, and each
# other group gets a copy of it beside its sinks, fed from the same net, so the
# registers keep their depth in the tree. A BUFx4 stage added under the long leaf
# instead made its registers 70 ps later than the rest of their gate (run N44).
set leaf_limit 100.0
set leaf_reach 60.0
set split_leaves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $pins] < 2} continue
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span <= $leaf_limit} continue
  set feed [[$driver findITerm A] getNet]
  set groups [split_gates $pins [llength $pins] $leaf_reach]
  lassign [pins_centre [lindex $groups 0]] x y
  $driver setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  set part 1
  foreach group [lrange $groups 1 end] {
    set part_net [clock_buffer [[$driver getMaster] getName] [$net getName]_part_[incr part] {*}[pins_centre $group] $feed]
    foreach pin $group {
      $pin disconnect
      $pin connect $part_net
    }
  }
  puts [format "leaf %s: %d sinks over %.1f um split into %d parts" [$net getName] [llength $pins] $span $part]
  incr split_leaves
}
puts "$split_leaves leaves split"
detailed_placement

# Time the distribution on placement estimates
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Upsize the clock gates that drive their trees slowly
# The builder puts a gate's tree root at the centre of its registers, and an
# ICGx1 drove that wire in up to 116 ps at SS (the lanes' trunk and launch gates
# of run N32, 131 ps on routed wires), which set the worst hold.
# The floorplan fixes the lanes' trunk gates beside their registers, so an upsized
# gate is freed for the legalizer and fixed again where it lands.
set upsized {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> flavor]} continue
  if {[clock_arrival [$inst getName]/GCLK] - [clock_arrival [$inst getName]/CLK] <= 50.0} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavor]
  lappend upsized $inst [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
}
puts "[expr {[llength $upsized] / 2}] clock gates upsized to ICGx4"
detailed_placement
foreach {inst status} $upsized {
  $inst setPlacementStatus $status
}
estimate_parasitics -placement

# Measure each unit at both corners: its line's end, its tap root and the mean of its registers
proc measure_units {} {
  set rows {}
  dict for {name unit} $::units {
    set row {}
    foreach scene {ss ff} {
      set feed [clock_arrival_at clk_${name}_line_$::segments/Y $scene]
      set tap [clock_arrival_at clk_${name}_tap/A $scene]
      lassign [local_insertion [$::block findInst clk_${name}_tap] $scene] local count
      dict set row $scene [dict create feed $feed tap $tap local $local registers [expr {$tap + $local}]]
    }
    dict set row count $count
    dict set rows $name $row
  }
  return $rows
}
proc report_units {rows label} {
  foreach scene {ss ff} {
    dict for {name row} $rows {
      set r [dict get $row $scene]
      puts [format "%s %s unit %-10s line end %6.1f ps, tap %6.1f ps, local tree %6.1f ps, registers %6.1f ps (%d)" \
        $label $scene $name [dict get $r feed] [dict get $r tap] [dict get $r local] [dict get $r registers] [dict get $row count]]
    }
  }
}
set measured [measure_units]
report_units $measured "before offsets:"

# Bring every line's end to the latest one
# A column's line end also drives two tile pins and arrives up to 23 ps after a
# hub unit's at SS (experiment E4), and the tiles hang there, so the lighter
# lines are padded after their first buffer with small buffers, cells alone.
set latest 0.0
dict for {name row} $measured {
  set latest [expr {max($latest, [dict get $row ss feed])}]
}
set line_targets {}
dict for {name row} $measured {
  set first [clock_arrival clk_${name}_line_1/A]
  dict set line_targets clk_${name}_line_1 [expr {$first + $latest - [dict get $row ss feed]}]
}
# A BUFx2 ahead of a line buffer's input added about 25 ps (run N25), so the pads
# are BUFx4 and a line within 8 ps of the latest stays as it is.
pad_clock_pins $line_targets A line 4 -placement clk_line_pad 8.0 BUFx4_ASAP7_75t_L
set measured [measure_units]
report_units $measured "lines trimmed:"

# Delay each unit's registers by the tile's insertion after its line's end
# The offset is a chain of buffers between the line's end and the tap root, with
# short wires between them, so that its delay mixes cells and wire as the tile's
# own tree does. A probe chain of four stages is measured first, and each unit
# then gets as many stages as its local tree leaves of the tile's insertion.
set insertion [dict create ss [tile_mean_arrival ss] ff [tile_mean_arrival ff]]
puts [format "tile registers %.1f ps after its clock pin at SS, %.1f ps at FF" [dict get $insertion ss] [dict get $insertion ff]]
set offset_master BUFx8_ASAP7_75t_L
set offset_step 40.0
proc build_offset {name stages} {
  lassign [dict get $::units $name point] x y
  set input [[$::block findInst clk_${name}_tap] findITerm A]
  set net [$input getNet]
  $input disconnect
  set side [expr {$x + $::offset_step < $::die_width - $::margin_um - 2.0 ? 1.0 : -1.0}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set sx [expr {$x + ($stage % 2) * $side * $::offset_step}]
    set net [clock_buffer $::offset_master clk_${name}_offset_$stage $sx $y $net]
  }
  $input connect $net
}
proc remove_offset {name} {
  set input [[$::block findInst clk_${name}_tap] findITerm A]
  $input disconnect
  set stage 1
  while {[set inst [$::block findInst clk_${name}_offset_$stage]] ne "NULL"} {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr stage
  }
  $input connect [dict get $::units $name feed]
}
set probe [lindex [dict keys $units] 0]
build_offset $probe 4
estimate_parasitics -placement
set stage_delay {}
foreach scene {ss ff} {
  set start [clock_arrival_at clk_${probe}_offset_1/A $scene]
  set end [clock_arrival_at clk_${probe}_tap/A $scene]
  dict set stage_delay $scene [expr {($end - $start) / 4.0}]
}
puts [format "offset stage: %.1f ps at SS, %.1f ps at FF (%s, %.0f um steps)" \
  [dict get $stage_delay ss] [dict get $stage_delay ff] $offset_master $offset_step]
remove_offset $probe
dict for {name row} $measured {
  set need [expr {[dict get $insertion ss] - ([dict get $row ss tap] - [dict get $row ss feed]) - [dict get $row ss local]}]
  set stages [expr {max(0, int(floor($need / [dict get $stage_delay ss])))}]
  dict set units $name stages $stages
  if {$stages > 0} {
    build_offset $name $stages
  }
}
detailed_placement
estimate_parasitics -placement
set measured [measure_units]

# Trim every unit to the latest, and never below a line's end plus the tile's insertion
# A whole offset stage is too coarse for the port registers' skew, so each tap
# root is padded with small buffers, cells alone, for the last few picoseconds.
set common 0.0
dict for {name row} $measured {
  set common [expr {max($common, [dict get $row ss registers], [dict get $row ss feed] + [dict get $insertion ss])}]
}
set tap_targets {}
dict for {name row} $measured {
  dict set tap_targets clk_${name}_tap [expr {$common - [dict get $row ss local]}]
}
dict for {name target} $tap_targets {
  puts [format "tap %s: root target %.1f ps at SS" $name $target]
}
pad_clock_pins $tap_targets A tap 6 -placement clk_tap_pad 8.0 BUFx4_ASAP7_75t_L
set measured [measure_units]
report_units $measured "after offsets:"

# Hang each SRAM one buffer ahead of its nearest register's leaf
# Its clock then comes a stage before the registers that drive its inputs: that
# skew meets most of the SRAMs' input hold (about 50 ps at every corner) without
# hold buffers, and gives the read data the same time more.
proc leaf_buffer_input {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set input [[$other getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}
foreach pin $sram_pins {
  set point [pin_point $pin]
  set best ""
  foreach iterm $register_pins {
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set d [distance $point [pin_point $iterm]]
    if {$best eq "" || $d < $best_distance} {
      set best $iterm
      set best_distance $d
    }
  }
  set net [leaf_buffer_input $best]
  $pin connect $net
  puts [format "hung %s on %s, a stage ahead of a leaf %.1f um away" [[$pin getInst] getName] [$net getName] $best_distance]
}

# Pad each clock gate whose registers come early
# The tree builder does not balance a gate's branch against the free leaves:
# each gate's depth to its registers is measured once, and its clock pin is then
# padded until its registers reach the mean of the ungated leaves.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        }
      }
    }
    set nets $next
  }
  return $registers
}
estimate_parasitics -placement
set sum 0.0
set count 0
dict for {name row} $measured {
  set sum [expr {$sum + [dict get $row ss registers] * [dict get $row count]}]
  incr count [dict get $row count]
}
set leaf_mean [expr {$sum / $count}]
puts [format "registers at %.1f ps on average at SS" $leaf_mean]
# A gate whose branch is deeper than its local tree moves up its unit's offset
# chain first, to the latest stage that is still ahead of its target.
proc unit_stage_nets {name} {
  set nets [list [dict get $::units $name feed]]
  set stage 1
  while {[set inst [$::block findInst clk_${name}_offset_$stage]] ne "NULL"} {
    lappend nets [[$inst findITerm Y] getNet]
    incr stage
  }
  return $nets
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "no driver on [$net getName]"
}
set gate_targets {}
set raised 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [gated_registers $gate]
  if {![llength $registers]} continue
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival [$register getName]/CLK]}]
  }
  set clock_pin [$gate findITerm CLK]
  set depth [expr {$sum / [llength $registers] - [clock_arrival [$gate getName]/CLK]}]
  set target [expr {$leaf_mean - $depth}]
  dict set gate_targets [$gate getName] $target
  if {[clock_arrival [$gate getName]/CLK] <= $target} continue
  set point [pin_point $clock_pin]
  set unit ""
  dict for {name entry} $units {
    set d [distance $point [dict get $entry point]]
    if {$unit eq "" || $d < $unit_distance} {
      set unit $name
      set unit_distance $d
    }
  }
  set best ""
  foreach net [unit_stage_nets $unit] {
    if {[net_arrival $net] <= $target - 3.0} {
      set best $net
    }
  }
  if {$best eq ""} {
    puts [format "gate %s: target %.1f ps lies ahead of its unit's line end" [$gate getName] $target]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr raised
}
puts "$raised clock gates moved up their units' offset chains"

# Give the gates on a crowded stage a small tree of their own
# A stage that took many gates drove them over a star of long wires: one BUFx8
# of hub_1_3 drove 48 gates and pads over 120 um in 176 ps on routed wires in
# run N32, and its unit's registers came 150 ps late. The gates of such a stage
# are cut into groups of at most 8 within 30 um, each group is driven by a BUFx8,
# and the groups share a BUFx12f at their centre, fed two stages earlier.
proc unit_chain_nets {name} {
  set nets {}
  for {set hop 0} {[set inst [$::block findInst clk_${name}_line_$hop]] ne "NULL"} {incr hop} {
    lappend nets [[$inst findITerm Y] getNet]
  }
  for {set stage 1} {[set inst [$::block findInst clk_${name}_offset_$stage]] ne "NULL"} {incr stage} {
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}
proc gates_lateness {pins} {
  set late -1e9
  foreach pin $pins {
    set gate [[$pin getInst] getName]
    set late [expr {max($late, [clock_arrival $gate/CLK] - [dict get $::gate_targets $gate])}]
  }
  return $late
}
set gate_groups {}
dict for {name unit} $units {
  set chain [unit_chain_nets $name]
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set net [lindex $chain $index]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] < 4} continue
    set root clk_${name}_gates_$index
    set source [expr {max(0, $index - 2)}]
    set root_net [clock_buffer BUFx12f_ASAP7_75t_L $root {*}[pins_centre $pins] [lindex $chain $source]]
    set groups [split_gates $pins 8 30.0]
    set leaf 0
    foreach group $groups {
      set leaf_net [clock_buffer BUFx8_ASAP7_75t_L ${root}_[incr leaf] {*}[pins_centre $group] $root_net]
      foreach pin $group {
        $pin disconnect
        $pin connect $leaf_net
      }
    }
    dict set gate_groups $root [dict create chain $chain stage $index source $source pins $pins groups [llength $groups]]
  }
}
detailed_placement

# Feed each group's root from the latest stage that brings none of its gates late
# A group whose gates all come more than a stage early is fed a stage later, and
# the pads below take up what remains.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {root group} $gate_groups {
    set late [gates_lateness [dict get $group pins]]
    set source [dict get $group source]
    if {$late > 3.0 && $source > 0} {
      incr source -1
    } elseif {$late < -45.0 && $source < [dict get $group stage]} {
      incr source
    } else {
      continue
    }
    set input [[$block findInst $root] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $group chain] $source]
    dict set gate_groups $root source $source
    incr moved
  }
  if {!$moved} break
}
estimate_parasitics -placement
dict for {root group} $gate_groups {
  puts [format "%s: %d gates in %d groups, from stage %d fed by stage %d, latest gate %+.1f ps from its target" $root \
    [llength [dict get $group pins]] [dict get $group groups] [dict get $group stage] [dict get $group source] \
    [gates_lateness [dict get $group pins]]]
}
pad_clock_pins $gate_targets CLK gate 4 -placement clk_gate_pad

# Pad each tile's clock until it reaches its target
set tile_names [dict keys $tile_pins]
set tile_targets [tile_clock_targets $tile_names]
# The tile's clock pin loads its root buffer, so a pad there must be strong,
# and even then its step is coarse: a BUFx2 added 45 to 55 ps to tiles 10 to 20
# ps early (experiment E4), a BUFx8 about 36 ps (E5). The offsets are rounded
# down and the units trimmed up to the line ends plus the tile's insertion, so a
# tile is early only by its line end's lead, and only a tile more than 30 ps
# early is padded.
pad_clock_pins $tile_targets clk tile 4 -placement clk_tile_pad 30.0 BUFx8_ASAP7_75t_L
estimate_parasitics -placement
report_tile_clocks $tile_targets
foreach name $tile_names {
  regexp {g_tile\\?\[(\d+)\\?\]} $name -> index
  set errors {}
  foreach scene {ss ff} {
    set lane [lane_port_mean $index $scene]
    lappend errors [format "%s %+.1f ps" $scene [expr {[clock_arrival_at $name/clk $scene] + [dict get $insertion $scene] - $lane}]]
  }
  puts "tile $name: clock pin plus the tile's insertion, less its lane's port registers: [join $errors {, }]"
}

# Read the constraints again, so the port budgets follow the real clock arrival
set ::clock_tree_built 1
read_constraints $::env(NODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the core chains again by clock leaf
restitch_node_chains $::env(NODE_SCAN_RISE_FF) $::env(NODE_SCAN_RISE_SS) $::env(NODE_SCAN_REACH)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair slew and load, then setup, then hold at both corners
# Setup repair keeps the repeaters: taking them out left wires of 400 ps and 1.2 ns
# slew in run N16.
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 4
# Repair hold with the platform's delay cells first, then with buffers
# The platform bars every *xp* cell, its HB delay cells among them. The input
# ports need about 120 ps of hold at SS behind a 700 ps tree, and one HB4xp67
# stood for about 2.4 BUFx2 there (experiment E12: 3,471 cells against 8,270).
# A repair that runs out of buffers leaves its misses for the report.
set delay_cells [get_lib_cells *HB*xp67*]
if {![llength $delay_cells]} {
  error "4_cts: no HB delay cells in the libraries"
}
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 40} message]} {
  puts "4_cts: hold repair with delay cells stopped: $message"
}
set_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(NODE_HOLD_MARGIN) -max_buffer_percent 40} message]} {
  puts "4_cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report both corners with the built tree
estimate_parasitics -placement
report_stage
report_checks -path_delay min -group_path_count 5 -format end > [report_dir]/4_cts_hold.rpt
puts [format "4_cts: hold WNS %.1f ps over both corners" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_checkpoint 4_cts.odb
