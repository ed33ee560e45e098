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

# window banks
set rows [macro_rows]
set column_x [dict create \
  upper [snap_up [expr {[dict get $zones left] + $halo_x}] $site_width] \
  lower [snap_up [expr {[dict get $zones right] + $halo_x}] $site_width]]
set field_bottom [dict get $rows field_bottom]
set field_top [dict get $rows field_top]

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]

foreach inst $macros {
  if {![regexp {u_bank_(y|cb|cr)_(even|odd)_(upper|lower)} [$inst getName] -> component parity half]} {
    continue
  }
  set y [dict get $rows ${component}_$parity]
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
set far_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set far_width [expr {[$far_master getWidth] / double($dbu)}]
set far_x [expr {floor(([dict get $zones width] - $halo_x - $far_width) / $site_width) * $site_width}]

foreach inst $macros {
  if {![regexp {u_far_(p0|p1)_(low|high)} [$inst getName] -> pair side]} {
    continue
  }
  set orientation [expr {$pair eq "p0" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$core_x + $far_x}] [expr {$core_y + [dict get $rows ${pair}_$side]}]]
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

# blockages
# Both are taken from the placed macros. The 20 um gaps between back-to-back
# pairs leave slivers of row under the halos, so they take no cells. In each
# bank channel a strip of 20 um of rows beside each halo holds the capture
# and write registers, and the middle stays free of cells for the wiring to
# the channel mouths. Left open, the middle filled with logic of other units
# (the command unit in the upper Cb channel) whose clock and data nets then
# had to cross the bank above it. The strips are full rows, because the
# detailed placer treats a partial blockage as a full one.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set bbox [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
        [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 904 "no macro matches $pattern"
}

set channel_strip [expr {$halo_y + 20.0}]
foreach half {upper lower} {
  foreach {lower upper} {cr y y cb} {
    lassign [macro_box *u_bank_${lower}_odd_${half}.sram] x0 - x1 gap_y0
    lassign [macro_box *u_bank_${upper}_even_${half}.sram] - gap_y1
    create_blockage -region [list $x0 $gap_y0 $x1 $gap_y1]
  }
  foreach component {cr y cb} {
    lassign [macro_box *u_bank_${component}_even_${half}.sram] x0 - x1 channel_y0
    lassign [macro_box *u_bank_${component}_odd_${half}.sram] - channel_y1
    create_blockage -region [list $x0 [expr {$channel_y0 + $channel_strip}] $x1 [expr {$channel_y1 - $channel_strip}]]
  }
}
lassign [macro_box *u_far_p1_low.sram] x0 - x1 gap_y0
lassign [macro_box *u_far_p0_high.sram] - gap_y1
create_blockage -region [list $x0 $gap_y0 $x1 $gap_y1]

puts [format "macro field: y %.2f to %.2f um, columns at x %.2f and %.2f um, far banks at x %.2f um" \
  $field_bottom $field_top [dict get $column_x upper] [dict get $column_x lower] $far_x]
