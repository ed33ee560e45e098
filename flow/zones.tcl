# Zone edges across the core, in um from its lower-left corner. A bank column
# is as wide as a window bank with its halo on both sides. The east zone holds
# a far bank with its halo against the east edge and, west of it, a 160 um
# corridor for the far, fill and picture-stream logic, which is also the only
# way north and south past the far stack. The west zone and the spine share
# the rest as 430 : 400.
proc floorplan_zones {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]

  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set bank [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
  set far [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
  set column [expr {[$bank getWidth] / double($dbu) + 2 * $halo_x}]
  set corridor 160.0
  set east [expr {[$far getWidth] / double($dbu) + 2 * $halo_x + $corridor}]
  set rest [expr {$core_width - 2 * $column - $east}]
  if {$rest < 600.0} {
    utl::error FLW 901 "only $rest um are left for the west zone and the spine"
  }
  set west [expr {$rest * 430.0 / 830.0}]
  set spine [expr {$rest - $west}]

  return [dict create \
    width $core_width height $core_height halo_x $halo_x halo_y $halo_y \
    left $west spine [expr {$west + $column}] right [expr {$west + $column + $spine}] \
    east [expr {$west + 2 * $column + $spine}] corridor $corridor \
    reduced_top [expr {0.88 * $core_height}]]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Macro rows in um from the core's lower-left corner, shared by the macro
# placement and the pins that face the far channels. Each bank pair stacks
# the even bank, mirrored so that its pins face up, under the odd bank, whose
# pins face down, across the pair channel. The far macros pair up by half,
# centred on the Y pairs, p0 mirrored under p1.
proc macro_rows {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set pair_channel 80.0
  set pair_gap 20.0
  set far_channel 100.0
  set bank_height [expr {[[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight] / double($dbu)}]
  set far_height [expr {[[$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist] getHeight] / double($dbu)}]

  set rows [dict create field_bottom 60.0]
  set y 60.0
  foreach component {cr y cb} {
    set even_y [snap_up $y $row_height]
    set odd_y [snap_up [expr {$even_y + $bank_height + $pair_channel}] $row_height]
    dict set rows ${component}_even $even_y
    dict set rows ${component}_odd $odd_y
    set y [expr {$odd_y + $bank_height + $pair_gap}]
  }
  dict set rows field_top $y

  # A far macro is 118.78 um tall, so when mirrored on a row its pins sit 0.08
  # to 0.34 um past a Metal3 track and have no access on the grid. Raising the
  # mirrored macro by 0.21 um centres its pins on a track.
  set pin_lift 0.21
  set far_stack [expr {4 * $far_height + 2 * $far_channel + $pair_gap}]
  set y_pairs_middle [expr {([dict get $rows y_even] + [dict get $rows y_odd] + $bank_height) / 2}]
  set y [expr {$y_pairs_middle - $far_stack / 2}]
  foreach side {low high} {
    set lower_y [snap_up $y $row_height]
    set upper_y [snap_up [expr {$lower_y + $far_height + $far_channel}] $row_height]
    dict set rows p0_$side [expr {$lower_y + $pin_lift}]
    dict set rows p1_$side $upper_y
    dict set rows ${side}_channel [list [expr {$lower_y + $pin_lift + $far_height}] $upper_y]
    set y [expr {$upper_y + $far_height + $pair_gap}]
  }
  return $rows
}
