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
