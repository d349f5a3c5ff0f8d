# Node scan chains
source flow/scan/scan.tcl

# Stitch 16 core chains, each through its tile and then a band of the top's
# flops, and the configuration chain on cfg_clk
# Bands of 20 um keep each share compact, and no chain ends on a
# synchronizer's first stage.
proc stitch_node_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock
  set cfg_names {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    dict set cfg_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core_flops {}
  set cfg_flops {}
  foreach flop [scan_flops] {
    if {[dict exists $cfg_names [$flop getName]]} {
      lappend cfg_flops $flop
    } else {
      lappend core_flops $flop
    }
  }

  # Find the tiles by index
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "che_tile"} continue
    if {[regexp {(?:u_tile_|g_tile\\?\[)(\d+)} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }

  set core_flops [scan_order $core_flops 20.0]
  set share [expr {int(ceil([llength $core_flops] / 16.0))}]
  set shares {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set members [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    lappend shares $members
    scan_stitch "scan_in\[$chain\]" "scan_out\[$chain\]" $members $::env(BUILD_DIR)/scan_chain_$chain.txt {*stage1*}
  }
  scan_stitch {scan_in[16]} {scan_out[16]} $cfg_flops $::env(BUILD_DIR)/scan_chain_16.txt {*stage1*}

  # Insert the tiles once every chain is whole, so no SI of an earlier stitch is left over
  for {set chain 0} {$chain < 16} {incr chain} {
    insert_tile [dict get $tiles $chain] [lindex $shares $chain] $::env(BUILD_DIR)/scan_chain_$chain.txt
  }
}

# Insert the tile after the chain's flop nearest to its pins
# Both scan paths of the tile then stay short, and the chain still starts and
# ends on the top's flops, which the top's port constraints time.
proc insert_tile {tile members chain_file} {
  set block [ord::get_db_block]
  set tile_box [$tile getBBox]
  set pins_y [expr {[$tile getOrient] eq "MX" ? [$tile_box yMin] : [$tile_box yMax]}]
  set pins_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]

  # Find the nearest flop that has a successor on the same chain
  set names {}
  foreach flop $members {
    dict set names [$flop getName] 1
  }
  set best ""
  set best_distance 0
  foreach flop $members {
    set qn_net [[$flop findITerm QN] getNet]
    set next ""
    foreach iterm [$qn_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $names [[$iterm getInst] getName]]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $pins_x) + abs([$box yMin] - $pins_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop on the chain of [$tile getName] has a successor"
  }

  # Splice: flop QN -> tile scan_in, tile scan_out -> the old successor's SI
  set tile_in [$tile findITerm scan_in]
  if {[$tile_in getNet] ne "NULL"} {
    $tile_in disconnect
  }
  $tile_in connect [[$best findITerm QN] getNet]
  set tile_out [$tile findITerm scan_out]
  set tile_net [$tile_out getNet]
  if {$tile_net eq "NULL"} {
    set tile_net [odb::dbNet_create $block scan_[$tile getName]]
    $tile_out connect $tile_net
  }
  $best_next disconnect
  $best_next connect $tile_net
  set channel [open $chain_file a]
  puts $channel "# [$tile getName] follows [$best getName] on this chain"
  close $channel
}
