# Stitches the scan chains of a floorplan database in the order of a damaged
# order file (SCAN_ORDER_FILE), which flow/scan_stitch.tcl must refuse.
# usage: STITCH_ODB=... SCAN_ORDER_FILE=... openroad -no_splash -exit stitch.tcl
read_db $::env(STITCH_ODB)
source [file dirname [info script]]/../../../flow/scan_stitch.tcl
