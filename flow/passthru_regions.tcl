# pass-through stages
# The 272-bit bus runs north through the west zone. Its first stage is held in
# the south half and its second in the north half, so that neither half of the
# wire crosses the whole block. Yosys names the second stage after the module
# output, hence u_passthru.out_data. The tie cell that holds each flop's reset
# pin goes into the region with its flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set zones [floorplan_zones]
set west_x1 [expr {[$core xMin] + round([dict get $zones left] * $dbu)}]
set middle_y [expr {[$core yMin] + [$core dy] / 2}]

foreach {name pattern y0 y1} [list \
    passthru_south "u_passthru.south_stage*" [$core yMin] $middle_y \
    passthru_north "u_passthru.out_data*" $middle_y [$core yMax]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $y0 $west_x1 $y1
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      if {[[$inst getMaster] isSequential]} {
        incr count
      }
    }
  }
  if {$count != 272} {
    utl::error FLW 904 "region $name holds $count flops, not the 272 of one stage"
  }
  puts "region $name: $count flops in x [$core xMin] to $west_x1, y $y0 to $y1 (dbu)"
}
