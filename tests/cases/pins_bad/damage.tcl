read_db $::env(REDUCED_ODB)
set block [ord::get_db_block]

# res_valid one track up the west edge
set bterm [$block findBTerm res_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set step [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
$bpin setPlacementStatus $status

write_db $::env(BAD_ODB)
