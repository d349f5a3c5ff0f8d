# Buffers for clock leaves far from their registers

# Give the registers of a clock leaf that lie far from its buffer a buffer of their own
# The tree builder placed the leaf buffers of the estimate store's write gate at the
# branch points of its tree, up to 129 um from their registers, whose clock slew
# then read 89.4 ps at TT against the limit of 60 ps (run SN7 on N44). A leaf whose
# every load is a register clock pin, with a register further than the reach from
# its buffer, gets a new buffer at the registers' centre that takes them all, and
# the old buffer then drives the one wire to it. Returns the new buffers.
proc buffer_far_leaves {reach master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set registers_only 0
      }
    }
    if {$driver eq "" || !$registers_only || ![llength $sinks]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0.0
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      set far [expr {max($far, double(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / $dbu)}]
      set x [expr {$x + double($sink_x) / $dbu / [llength $sinks]}]
      set y [expr {$y + double($sink_y) / $dbu / [llength $sinks]}]
    }
    if {$far <= $reach} continue
    set name [$net getName]_far
    set far_net [clock_buffer $master_name $name $x $y $net]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $far_net
    }
    puts [format "leaf %s: %d registers up to %.1f um from its buffer get %s at (%.1f, %.1f)" \
      [$net getName] [llength $sinks] $far $name $x $y]
    lappend added [$block findInst $name]
  }
  return $added
}
