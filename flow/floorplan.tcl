# core size from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers are removed right after the floorplan is made, every tie
# cell is copied for each of its loads, and every flop becomes its scan twin
# before the grid is built. The sizing counts the netlist as it will be placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# The outline was fixed at the RTL freeze (FLOORPLAN_CORE_SIZE, in sites and
# rows); without it the core is sized from the netlist at the utilization.
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_sites core_rows
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
} else {
  set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}

# The margin leaves room for the edge pins and lands the core on the site grid.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2) at %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
