# far read queues
# The far macros block Metal1 to Metal4, and no signal layer runs north and
# south over them, so the two far channels open only westward, into the
# corridor, and a wire between them, or between a channel and the ground
# south or north of the stack, goes round through the corridor. The global
# placer counts such a wire by its straight length: in the reduced outline
# at RTL 9b5cdb9 it put chroma queue flops fed from the upper channel south
# of the stack and flops fed from the lower channel in the upper one, and the
# routes of those nets went round the stack, some as far as the window
# columns (make-signoff-6: up to 1.0 pF on a net, 8 ns of slew, -8.7 ns of
# setup on the routed layout; runs/far_queue_place.rst).
#
# The queue flops are therefore laid out here, before global placement, in
# the corridor, each group level with the mouth of the channel that feeds it:
# the chroma entry bits from the high macros (read bits 48 to 95) at the
# upper channel, the chroma entry bits from the low macros (read bits 32 to
# 47) at the lower channel and, when place_luma is set, the luma entry bits,
# which take a bit of either half, between the two. A group takes every other
# corridor row nearest its level, eight flops a row with two sites between
# neighbours, and stays locked through global placement only
# (flow/reduced_post_place.tcl frees them).
set place_luma 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc far_box {name} {
  set inst [[ord::get_db_block] findInst "u_far.u_far_${name}.sram"]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no far macro u_far.u_far_${name}.sram"
  }
  return [$inst getBBox]
}

# queue flops by group
set groups [dict create luma {} low {} high {}]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_far\.g_queue\[([0-7])\]\.(luma|chroma)_entry\[([0-9]+)\]\$} $name -> slot kind bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr count
  set group [expr {$kind eq "luma" ? "luma" : ($bit < 16 ? "low" : "high")}]
  dict lappend groups $group [list [expr {$bit * 8 + $slot}] $inst]
}
if {$count != 768} {
  utl::error FLW 943 "the far read queues have $count flops, not 768"
}

# corridor: the 159 um west of the far macros' halo of 5 um (the floorplan's
# MACRO_PLACE_HALO, which this stage does not read), less one site, since the
# rows beside the macros stop on the site grid
set low_box [far_box p1_low]
set high_box [far_box p0_high]
set x1 [expr {[$low_box xMin] - round(5.0 * $dbu) - $site_width}]
set x0 [expr {$x1 - round(159.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set free {}
for {set i 0} {$i < [llength $rows]} {incr i 2} {
  lappend free [lindex $rows $i]
}

# channel mouths, as the centres of the groups
set lower_mouth [expr {([[far_box p0_low] yMax] + [$low_box yMin]) / 2}]
set upper_mouth [expr {([$high_box yMax] + [[far_box p1_high] yMin]) / 2}]
set order [list low $lower_mouth high $upper_mouth]
if {$place_luma} {
  set order [linsert $order 0 luma [expr {($lower_mouth + $upper_mouth) / 2}]]
} else {
  dict set groups luma {}
}

set placed 0
foreach {group centre} $order {
  set flops [lsort -integer -index 0 [dict get $groups $group]]
  if {![llength $flops]} {
    continue
  }
  set master [[lindex $flops 0 1] getMaster]
  set pitch [expr {[$master getWidth] + 2 * $site_width}]
  set per_row [expr {($x1 - $x0 - 2 * $site_width) / $pitch}]
  set needed [expr {([llength $flops] + $per_row - 1) / $per_row}]

  # the free rows nearest the centre
  set by_distance [lsort -integer -index 0 [lmap entry $free {
    list [expr {abs([lindex $entry 0] - $centre)}] $entry
  }]]
  if {[llength $by_distance] < $needed} {
    utl::error FLW 944 "the corridor has [llength $by_distance] free rows left, too few for the $group queue flops"
  }
  set chosen [lsort -integer -index 0 [lmap pair [lrange $by_distance 0 [expr {$needed - 1}]] {lindex $pair 1}]]
  set free [lmap pair [lrange $by_distance $needed end] {lindex $pair 1}]
  set free [lsort -integer -index 0 $free]

  set index 0
  foreach flop $flops {
    set inst [lindex $flop 1]
    if {[$inst getMaster] ne $master} {
      utl::error FLW 945 "queue flop [$inst getName] is not a [$master getName]"
    }
    set row [lindex $chosen [expr {$index / $per_row}] 1]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$x0 + 2 * $site_width + ($index % $per_row) * $pitch}]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    incr index
    incr placed
  }
  puts [format "far queue, %s: %d flops locked in %d corridor rows, y %.2f to %.2f um" $group [llength $flops] \
    $needed [expr {[lindex $chosen 0 0] / double($dbu)}] [expr {[lindex $chosen end 0] / double($dbu)}]]
}
set ::far_queue_locked $placed
