# Node power grid
source $::env(NODE_FLOW)/read_views.tcl
stage_start pdn
read_db $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin to the one supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and their M5 and M6 straps; the M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 and M7 straps everywhere, over the tiles too
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts to 45 nm, which the default array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# M8 and M9 mesh on the bump pitch
# VDD bumps sit at 25 + 50k um and VSS bumps 25 um further on, in both
# directions. M8 and M9 take straps of 2 um at most, so each rail runs three
# straps 5 um apart under its row and column of 16 um pads.
set bump_pitch 50.0
set bump_offset 25.0
set strap_width $::env(NODE_MESH_WIDTH)
set strap_offsets {-5.0 0.0 5.0}
foreach {net shift} {VDD 0.0 VSS 25.0} {
  foreach lateral $strap_offsets {
    set offset [expr {$bump_offset + $shift + $lateral - $strap_width / 2}]
    add_pdn_stripe -grid core -layer M8 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts, since the default array fails the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 pins meet the M6 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells che_tile
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: upright M5 straps cross their M4 pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [lrepeat 4 $::env(NODE_MACRO_HALO)]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Stop on a supply pin without a net, or a grid in pieces
check_supplies

# Record the bump feed points on the M9 straps under each pad
# Only bumps whose 16 um pad lies wholly on the die count.
source $::env(BUILD_DIR)/outline.tcl
set file [open $::env(BUILD_DIR)/bumps.toml w]
puts $file "# Bump feed points, layer and x, y in um"
foreach {net shift} {VDD 0.0 VSS 25.0} {
  set points {}
  for {set x [expr {$bump_offset + $shift}]} {$x + 8.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_offset + $shift}]} {$y + 8.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x + 8.0 > $notch_x && $y + 8.0 > $notch_y} continue
      foreach lateral $strap_offsets {
        foreach along $strap_offsets {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $lateral}] [expr {$y + $along}]]
        }
      }
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "bump feed points for $net: [llength $points]"
}
close $file

write_checkpoint 2_floorplan.odb
