# Stored pin access points

# Clear the pin access points that earlier stages stored in the database
# The clock stage's detailed route and global routing store pin access points in
# the database, and N45's detailed route, which had converged, crashed while
# writing its own back (signal 11 in dbITerm::setAccessPoint). Cleared, they are
# computed afresh for every instance, as on a new placement.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set masters {}
  set patterns 0
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $patterns} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }

  # Destroy the access points that no pin held
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "cleared the stored pin access of [llength [$block getInsts]] instances in $patterns patterns, and $points more access points"
}
