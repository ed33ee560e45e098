# pass-through stages
# The 272-bit bus runs north through the west zone, cut by its two register
# stages into three wires of about equal length. Each stage is laid out here
# in rows over the pins (x 40 to 340 um), at a third and two thirds of the core
# height, and locked before global placement, once the rows are cut around the
# macros. Fences were tried first and made the global placer diverge
# (GPL-0305). Yosys names the second stage after the
# module output, hence u_passthru.out_data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {name pattern fraction} {
    south "u_passthru.south_stage*" 0.333
    north "u_passthru.out_data*" 0.667} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 272} {
    utl::error FLW 904 "the $name pass-through stage has [llength $flops] flops, not 272"
  }

  # rows of flops, every other row and site left free for ties and buffers
  set x_start [expr {[$core xMin] + 40 * $dbu}]
  set x_end [expr {[$core xMin] + 340 * $dbu}]
  set target_y [expr {[$core yMin] + round($fraction * [$core dy])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_start && [$box xMax] >= $x_end && [$box yMin] >= $target_y - 60 * $dbu} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set row_index 0
  set x $x_start
  foreach inst $flops {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_end} {
      incr row_index 2
      set x $x_start
    }
    set row [lindex $rows $row_index 1]
    lassign [$row getOrigin] row_x row_y
    set site_x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $width + 2 * $site_width}]
  }
  puts "pass-through $name stage: 272 flops locked in [expr {$row_index / 2 + 1}] rows from y = [lindex $rows 0 0] dbu"
}
