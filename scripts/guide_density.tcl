# Global routing demand on one layer, binned for the guide picture
# PICTURE_DB: a database with routing guides; GUIDE_LAYER: the layer;
# GUIDE_BIN: the bin in um; PICTURE_BOXES: the output (outline, macros, bins)

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer_name $::env(GUIDE_LAYER)
set bin [expr {int($::env(GUIDE_BIN) * $dbu)}]
set out [open $::env(PICTURE_BOXES) w]

set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $out "outline $corners"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Wire length of the layer's guides in each bin, in um
set guides 0
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne $layer_name} continue
    set box [$guide getBox]
    incr guides
    set horizontal [expr {[$box dx] >= [$box dy]}]
    # The guide's centre line
    if {$horizontal} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {$y / $bin}]
      for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        set low [expr {max([$box xMin], $column * $bin)}]
        set high [expr {min([$box xMax], ($column + 1) * $bin)}]
        if {$high > $low} { dict incr demand "$column $row" [expr {$high - $low}] }
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set column [expr {$x / $bin}]
      for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
        set low [expr {max([$box yMin], $row * $bin)}]
        set high [expr {min([$box yMax], ($row + 1) * $bin)}]
        if {$high > $low} { dict incr demand "$column $row" [expr {$high - $low}] }
      }
    }
  }
}
if {$guides == 0} {
  error "guide_density: no guides on $layer_name in $::env(PICTURE_DB)"
}
# Each bin as its box and its demand in tracks (wire length over the bin's size)
dict for {cell length} $demand {
  lassign $cell column row
  puts $out [format "bin %.3f %.3f %.3f %.3f %.2f" [expr {$column * $bin / double($dbu)}] [expr {$row * $bin / double($dbu)}] \
    [expr {($column + 1) * $bin / double($dbu)}] [expr {($row + 1) * $bin / double($dbu)}] [expr {$length / double($bin)}]]
}
close $out
puts "guide_density: $guides guides on $layer_name in [dict size $demand] bins"
