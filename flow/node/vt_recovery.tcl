# Node Vt recovery on the closed, routed node
set node_corners {ss tt ff}
source $::env(NODE_FLOW)/read_views.tcl
source flow/common/route.tcl
source flow/common/names.tcl
source flow/common/extraction.tcl
source flow/common/vt.tcl
source $::env(NODE_FLOW)/clock_lines.tcl
stage_start 5_4_vt
set build $::env(BUILD_DIR)
set margins [dict create setup $::env(VT_SETUP_MARGIN) hold $::env(VT_HOLD_MARGIN) slew $::env(VT_SLEW_MARGIN) \
  slip $::env(VT_SLIP)]

read_db $build/5_3_eco.odb
rename_clashing_nets
set block [ord::get_db_block]

# Compare the flavors' footprints in the platform's LEFs
set fixed_families [vt_footprint_differences]

# Time the functional mode at SS, TT and FF, each corner read on its own
source flow/common/rc.tcl
setup_routing $::env(NODE_TOP_LAYER)
node_clock_layers $::env(NODE_TOP_LAYER)
set parasitics [vt_read_timing $::env(NODE_SDC) $build/5_4_vt_start.spef]

# Record the node
set before [timing_figures {ss tt ff} {ss tt ff}]
set mix_before [vt_mix]
set leakage_before [leakage_parts_mw tt [report_dir]/5_4_vt_power_before_tt.rpt -digits 6]
puts "5_4_vt before: [vt_mix_text $mix_before]"
puts "5_4_vt before: $before"
puts [format "5_4_vt before: leakage at TT %.4f mW, %.4f mW of it in the macros" \
  [dict get $leakage_before total] [dict get $leakage_before macros]]

# Hold every figure at its margin, or where it started if that is lower, and so
# every endpoint, each less the slip
# A bound on the worst figure alone would let the swaps take other paths down to a
# miss that the node already has (run SN4), so each endpoint is held as well.
set bounds [vt_bounds $before $margins]
dict for {key bound} $bounds {
  if {$key ne "capacitance"} {
    dict set bounds $key [expr {$bound - [dict get $margins slip]}]
  }
}
set endpoints [vt_endpoint_slacks $margins]
puts "5_4_vt bounds: $bounds"
dict for {key slacks} $endpoints {
  puts "5_4_vt: $key has [dict size $slacks] endpoints under its margin, held where they are"
}

# Leave the clock distribution and dont_touch cells alone
# The lines, offsets and pads of the distribution are matched to the tile's insertion
# at SS and FF, so a slower flavor would move the tile clock pins against their lanes.
# Macros (tiles and SRAMs) have no flavor to swap.
set keep [vt_clock_cells]
set clock_nets [lmap port {clk cfg_clk} {[$block findBTerm $port] getNet}]
while {[llength $clock_nets]} {
  set next {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $keep [$inst getName]]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      dict set keep [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set clock_nets $next
}
set clock_count [dict size $keep]
# The registers keep their flavor too. Their clock pins load the tree, so a flavor
# moves the clock arrivals and with them the mean arrival at the registers that the
# port budgets count from, which this session reads once from the SDC and cannot
# follow: on N32's routed database the stage's trial swapped 327 flip-flops, and
# the shift mode's hold at u_core_reset_sync.stage1 from rst_n fell by 2.1 ps
# with no swap on its path, which failed the check after the recovery.
set registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
    dict set keep [$inst getName] 1
    incr registers
  }
}
set held [dict size $keep]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set keep [$inst getName] 1
  }
}
puts "5_4_vt: $clock_count cells of the clock network, $registers registers and [expr {[dict size $keep] - $held}] more dont_touch cells keep their flavor"

# Keep every cell that drives a pin slewing over the ceiling, and the drivers of its inputs
# The node's worst pin had 2.5 ps of slew slack on N25's clock-tree database, at the
# far end of a long wire whose driver slewed under the ceiling, and a slower flavor
# of that driver, or of the cell ahead of it, took the slack away.
set slow {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  if {[vt_output_slew $sta_inst] > $::env(VT_SLEW_CEILING)} {
    dict set slow [$inst getName] 1
  }
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction==input"] {
    if {[get_property $pin slew_max] <= $::env(VT_SLEW_CEILING)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set cell [sta::sta_to_db_inst [$driver instance]]
      if {![[$cell getMaster] isBlock]} {
        dict set slow [$cell getName] 1
      }
    }
  }
}
set kept [dict size $keep]
dict for {name flag} $slow {
  dict set keep $name 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set keep [[$driver getInst] getName] 1
      }
    }
  }
}
puts "5_4_vt: [dict size $slow] cells drive a pin that slews over $::env(VT_SLEW_CEILING) ps; they and their drivers, [expr {[dict size $keep] - $kept}] more cells, keep their flavor"

# Swap SLVT to LVT, then LVT to RVT, where setup at SS leaves the margin and a step to spare
lassign [vt_recover $keep $fixed_families $bounds [dict get $margins setup] $::env(VT_SLEW_CEILING) $endpoints $margins] swapped stopped

# Report and judge the recovered node, and keep its swaps
set source [dict get {extraction "routed extraction" placement "placement estimates"} $parasitics]
vt_report "Vt recovery of che_node, functional mode, $source, 5% OCV, each endpoint held as well" \
  $keep $before $bounds $mix_before \
  $swapped $stopped $leakage_before
