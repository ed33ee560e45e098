read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# a window bank in an orientation the floorplan never uses
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank_y_odd_upper} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# a command pin moved to the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name cmd_valid -layer Metal2 -location [list 600.0 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.2 0.8} -force_to_die_boundary

write_db $::env(BAD_ODB)
