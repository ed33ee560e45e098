# tree cells in the bank columns
# In the reduced outline the command unit's queue lies west of the left column,
# east of it in the spine and above it. The tree builder moves each clock gate
# to the centre of its registers, so the command unit's gates and many buffers
# of their trees landed in the upper Cb pair channel, and their nets crossed
# the banks, where global routing has no capacity. A clock gate that lies in a
# bank column, with no more than half of its sinks there, is moved just
# outside the column, to the side nearest its pins, and so is each buffer or
# dummy load of that gate's own tree that passes the same test. The trees of
# the clock ports and of the banks stay where the tree builder put them:
# moving every tree cell out of the columns (run reduced-route-2) added 0.5 ns
# of skew. The columns are blocked while the moved cells are legalized,
# because the nearest free sites would otherwise be the channel rows they came
# from.
proc tree_cell {inst} {
  return [expr {[regexp {^(clkbuf_|clkload|delaybuf_)} [$inst getName]] ||
    [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point column} {
  lassign $point x y
  lassign $column x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# sinks below a tree cell, as {in_column total}
proc sink_count {inst column} {
  set key "[$inst getName] $column"
  if {[info exists ::sink_counts($key)]} {
    return $::sink_counts($key)
  }
  set in_column 0
  set total 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || $load_inst eq $inst} {
        continue
      }
      if {[tree_cell $load_inst]} {
        lassign [sink_count $load_inst $column] load_in load_total
        incr in_column $load_in
        incr total $load_total
      } else {
        incr in_column [inside [centre $load_inst] $column]
        incr total
      }
    }
  }
  set ::sink_counts($key) [list $in_column $total]
  return $::sink_counts($key)
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# columns from the placed window banks
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_window.* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend spans [$box xMin] [list [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns {}
dict for {x0 boxes} $spans {
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  lappend columns [list $x0 $y0 $x1 $y1]
}

# the column that holds a cell, or none
proc column_of {inst columns} {
  foreach column $columns {
    if {[inside [centre $inst] $column]} {
      return $column
    }
  }
  return ""
}

# a tree cell in a column whose sinks lie mostly outside it
proc misplaced {inst columns} {
  set column [column_of $inst $columns]
  if {$column eq ""} {
    return 0
  }
  lassign [sink_count $inst $column] in_column total
  return [expr {2 * $in_column <= $total}]
}

# tree cells below a clock gate
proc gated_tree {gate} {
  set found {}
  set queue [list $gate]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && $load_inst ne $inst && [tree_cell $load_inst]
            && ![string match sg13g2_slgcp_* [[$load_inst getMaster] getName]]} {
          lappend found $load_inst
          lappend queue $load_inst
        }
      }
    }
  }
  return $found
}

# candidates in the order of the block, each once
set candidates [dict create]
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [misplaced $inst $columns]} {
    foreach cell [list $inst {*}[gated_tree $inst]] {
      dict set candidates [$cell getName] $cell
    }
    incr gates
  }
}
puts "reduced_post_cts: $gates clock gates in the bank columns, [dict size $candidates] cells with their trees"

set moved [dict create west 0 east 0 below 0 above 0]
foreach inst [dict values $candidates] {
  set point [centre $inst]
  foreach column $columns {
    if {![inside $point $column]} {
      continue
    }
    lassign [sink_count $inst $column] in_column total
    if {2 * $in_column > $total} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend pins [centre [$other getInst]]
        }
      }
    }
    lassign $point x y
    lassign $column x0 y0 x1 y1
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach {side target_x target_y} [list west [expr {$x0 - $width / 2}] $y east [expr {$x1 + $width / 2}] $y \
        below $x [expr {$y0 - $height / 2}] above $x [expr {$y1 + $height / 2}]] {
      if {$target_x - $width / 2 < [$core xMin] || $target_x + $width / 2 > [$core xMax] ||
          $target_y - $height / 2 < [$core yMin] || $target_y + $height / 2 > [$core yMax]} {
        continue
      }
      set cost 0
      foreach pin $pins {
        set cost [expr {$cost + abs([lindex $pin 0] - $target_x) + abs([lindex $pin 1] - $target_y)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $side $target_x $target_y]
      }
    }
    lassign $best cost side target_x target_y
    $inst setLocation [expr {$target_x - $width / 2}] [expr {$target_y - $height / 2}]
    dict incr moved $side
  }
}
puts "reduced_post_cts: tree cells moved out of the bank columns: [dict get $moved west] west, [dict get $moved east] east, [dict get $moved below] below, [dict get $moved above] above"

# legalization with the columns closed
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach column $columns {
    if {[inside [centre $inst] $column]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
set closures [lmap column $columns { odb::dbBlockage_create $block {*}$column }]
detailed_placement -max_displacement {2000 400}
foreach blockage $closures {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source [file dirname [info script]]/post_cts.tcl

foreach inst $::held_tie_cells {
  $inst setPlacementStatus PLACED
}
