source [file dirname [info script]]/zones.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set zones [floorplan_zones]
set reduced_top [dict get $zones reduced_top]

# Ports matching the patterns, single bits first, then buses in bit order.
proc ports_of {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  set single [lsort [lsearch -all -inline -not $names {*\[*}]]
  set bits [lsort -dictionary [lsearch -all -inline $names {*\[*}]]
  return [concat $single $bits]
}

# Spreads the ports evenly from one core coordinate to another along an edge,
# on the routing grid and inside the range, alternating between the layers.
proc place_along {edge from to layers ports} {
  upvar core_x core_x core_y core_y die_width die_width die_height die_height
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
  set origin [expr {$edge in {west east} ? $core_y : $core_x}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {round(($origin + $from + $index * $step) / $pitch) * $pitch}]
    if {$position < $origin + $from} {
      set position [expr {$position + $pitch}]
    } elseif {$position > $origin + $to} {
      set position [expr {$position - $pitch}]
    }
    switch $edge {
      west {
        set location [list 0 $position]
        set size {0.8 0.2}
      }
      east {
        set location [list $die_width $position]
        set size {0.8 0.2}
      }
      south {
        set location [list $position 0]
        set size {0.2 0.8}
      }
      north {
        set location [list $position $die_height]
        set size {0.2 0.8}
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west edge: test, residuals, commands, register port
set fraction [expr {$reduced_top / 100.0}]
place_along west [expr {4 * $fraction}] [expr {8 * $fraction}] {Metal3 Metal5} \
  [ports_of scan_in* scan_en scan_mode rst_n]
place_along west [expr {12 * $fraction}] [expr {42 * $fraction}] {Metal3 Metal5} [ports_of res_*]
place_along west [expr {46 * $fraction}] [expr {60 * $fraction}] {Metal3 Metal5} [ports_of cmd_*]
place_along west [expr {66 * $fraction}] [expr {68 * $fraction}] {Metal3} [ports_of reg_rst_n reg_clk]
place_along west [expr {70 * $fraction}] [expr {92 * $fraction}] {Metal3 Metal5} [ports_of s_axi_*]
place_along west [expr {95 * $fraction}] [expr {98 * $fraction}] {Metal3 Metal5} [ports_of scan_out*]

# east edge: far fill, fill requests, picture stream
# The far macros stand against the east edge, where a pin would have no room
# for its first cell. Each half of the fill beat enters at the height of the
# far channel whose macros take it, and the other ports sit above the stack.
set rows [macro_rows]
set halo_y [dict get $zones halo_y]
lassign [dict get $rows low_channel] low_y0 low_y1
lassign [dict get $rows high_channel] high_y0 high_y1
set low_half [ports_of fill_valid fill_ready]
set high_half {}
foreach port [ports_of fill_data*] {
  regexp {\[(\d+)\]} $port -> index
  if {$index < 48} {
    lappend low_half $port
  } else {
    lappend high_half $port
  }
}
place_along east [expr {$low_y0 + $halo_y + 2.0}] [expr {$low_y1 - $halo_y - 2.0}] {Metal3 Metal5} $low_half
place_along east [expr {$high_y0 + $halo_y + 2.0}] [expr {$high_y1 - $halo_y - 2.0}] {Metal3 Metal5} $high_half
place_along east [expr {67 * $fraction}] [expr {70 * $fraction}] {Metal3 Metal5} [ports_of fillreq_*]
place_along east [expr {72 * $fraction}] [expr {97 * $fraction}] {Metal3 Metal5} [ports_of pic_*]

# south edge: pass-through entry, core clock under the spine
place_along south 40.0 340.0 {Metal2 Metal4} [ports_of pt_in_*]
set spine_middle [expr {([dict get $zones spine] + [dict get $zones right]) / 2}]
place_along south $spine_middle $spine_middle {Metal4} [ports_of clk]

# north edge: pass-through exit, then the in-loop filter port
place_along north 40.0 340.0 {Metal2 Metal4} [ports_of pt_out_*]
place_along north 450.0 1050.0 {Metal2 Metal4} [ports_of ilf_*]
