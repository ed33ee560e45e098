source [file dirname [info script]]/zones.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set zones [floorplan_zones]
set halo_x [dict get $zones halo_x]
set halo_y [dict get $zones halo_y]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# window banks
set field_bottom 60.0
set pair_channel 80.0
set pair_gap 20.0
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_x [dict create \
  upper [snap_up [expr {[dict get $zones left] + $halo_x}] $site_width] \
  lower [snap_up [expr {[dict get $zones right] + $halo_x}] $site_width]]

# Each pair stacks the even bank, mirrored so that its pins face up, under
# the odd bank, whose pins face down, across the pair channel.
set bank_y [dict create]
set y $field_bottom
foreach component {cr y cb} {
  set even_y [snap_up $y $row_height]
  set odd_y [snap_up [expr {$even_y + $bank_height + $pair_channel}] $row_height]
  dict set bank_y ${component}_even $even_y
  dict set bank_y ${component}_odd $odd_y
  set y [expr {$odd_y + $bank_height + $pair_gap}]
}
set field_top $y

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]

foreach inst $macros {
  if {![regexp {u_bank_(y|cb|cr)_(even|odd)_(upper|lower)} [$inst getName] -> component parity half]} {
    continue
  }
  set y [dict get $bank_y ${component}_$parity]
  set orientation [expr {$parity eq "even" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$core_x + [dict get $column_x $half]}] [expr {$core_y + $y}]]
}

# far buffer
# The far macros pair up by half: the low macros of both pairs face one
# channel and the high macros the other. Both macros of a channel take the
# same fill data and feed the same read select, so those wires cross the
# channel and never the stack. Only the address and enables of a pair run
# from one channel to the other, through the corridor west of the stack.
set far_channel 100.0
set far_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set far_width [expr {[$far_master getWidth] / double($dbu)}]
set far_height [expr {[$far_master getHeight] / double($dbu)}]
set far_stack [expr {4 * $far_height + 2 * $far_channel + $pair_gap}]
set y_pairs_middle [expr {([dict get $bank_y y_even] + [dict get $bank_y y_odd] + $bank_height) / 2}]
set far_x [expr {floor(([dict get $zones width] - $halo_x - $far_width) / $site_width) * $site_width}]

# A far macro is 118.78 um tall, so when mirrored on a row its pins sit 0.08
# to 0.34 um past a Metal3 track and have no access on the grid. Raising the
# mirrored macro by 0.21 um centres its pins on a track.
set pin_lift 0.21
set far_y [dict create]
set y [expr {$y_pairs_middle - $far_stack / 2}]
foreach side {low high} {
  set lower_y [snap_up $y $row_height]
  set upper_y [snap_up [expr {$lower_y + $far_height + $far_channel}] $row_height]
  dict set far_y p0_$side [expr {$lower_y + $pin_lift}]
  dict set far_y p1_$side $upper_y
  set y [expr {$upper_y + $far_height + $pair_gap}]
}

foreach inst $macros {
  if {![regexp {u_far_(p0|p1)_(low|high)} [$inst getName] -> pair side]} {
    continue
  }
  set orientation [expr {$pair eq "p0" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$core_x + $far_x}] [expr {$core_y + [dict get $far_y ${pair}_$side]}]]
}

foreach inst $macros {
  if {![$inst isPlaced]} {
    utl::error FLW 902 "macro [$inst getName] matches no rule of the floorplan"
  }
  $inst setPlacementStatus FIRM
}

if {$field_top > [dict get $zones reduced_top]} {
  utl::error FLW 903 "macro field reaches $field_top um, above the reduced outline at [dict get $zones reduced_top] um"
}

# gap blockages
# The 20 um gaps between back-to-back pairs leave slivers of row under the
# halos, so they take no cells. The pair channels stay open for the capture
# and write registers, because the detailed placer treats a partial blockage
# as a full one and then cannot legalize the channel.
set column_width [expr {[$bank_master getWidth] / double($dbu)}]
foreach half {upper lower} {
  set x0 [expr {$core_x + [dict get $column_x $half]}]
  set x1 [expr {$x0 + $column_width}]
  foreach {lower upper} {cr y y cb} {
    set gap_y0 [expr {$core_y + [dict get $bank_y ${lower}_odd] + $bank_height}]
    set gap_y1 [expr {$core_y + [dict get $bank_y ${upper}_even]}]
    create_blockage -region [list $x0 $gap_y0 $x1 $gap_y1]
  }
}
set x0 [expr {$core_x + $far_x}]
create_blockage -region [list $x0 [expr {$core_y + [dict get $far_y p1_low] + $far_height}] \
  [expr {$x0 + $far_width}] [expr {$core_y + [dict get $far_y p0_high]}]]

puts [format "macro field: y %.2f to %.2f um, columns at x %.2f and %.2f um, far banks at x %.2f um" \
  $field_bottom $field_top [dict get $column_x upper] [dict get $column_x lower] $far_x]
