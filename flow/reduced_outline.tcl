# The floorplan is first made at the base size, so that the base's pin script
# places every pin where the base has it. The strip is then cut off the north
# edge and the north pins follow the edge down.
source [file dirname [info script]]/pins.tcl

# new north edge
# The cut runs along a row edge at or below the line that the base keeps free
# of macros and of west and east pins.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set old_die_top [$die yMax]
set cut $::env(OUTLINE_NORTH_CUT)
set top [expr {floor((1 - $cut) * $core_height / $row_height + 1e-6) * $row_height}]
if {$top > $reduced_top + 1e-6} {
  utl::error FLW 905 "a cut of $cut leaves the core $top um high, above the base's strip at $reduced_top um"
}
set margin_y $core_y
set die_height [expr {$top + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $top}]]
source $::env(MAKE_TRACKS)

# north pins
# Each pin shape moves straight down by the cut, so that it keeps its layer
# and its x position exactly, which place_pin would snap to the next track.
set drop [expr {$old_die_top - round($die_height * $dbu)}]
set north {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $old_die_top} {
        lappend north [list $bterm $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach pin $north {
  lassign $pin bterm bpin layer x0 y0 x1 y1
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 - $drop}] $x1 [expr {$y1 - $drop}]
  $bpin setPlacementStatus $status
}

puts [format "reduced outline: core %.2f x %.2f um, %.2f um cut from the north, %d north pins moved down" \
  $core_width $top [expr {$core_height - $top}] [llength $north]]
