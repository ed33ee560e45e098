# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree exists, and timing is repaired against it here.
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
estimate_parasitics -placement

# clock roots
# The tree builder clocks the clock gates and the registers from separate
# trees, which it joins only at the port. One buffer at each port makes it the
# single root of its clock, so that the chip drives one pin load.
foreach port {clk reg_clk} {
  set port_pin [[ord::get_db_block] findBTerm $port]
  set iterms [[$port_pin getNet] getITerms]
  if {[llength $iterms] > 1} {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / double([llength $iterms] * $dbu)}] [expr {$y / double([llength $iterms] * $dbu)}]]
    set sinks [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $port -load_pins $sinks -location $location \
      -buffer_name ${port}_root -net_name ${port}_root_net
    puts "post_cts: $port now drives one root buffer in place of [llength $sinks] loads"
  }
}

# clock gate outputs
# The gate cell (sg13g2_slgcp_1) is weak, and the tree builder puts the root
# of a gated tree at the centre of its registers, away from the gate. The fill
# skid's gate drove 145 fF over 279 um of wire with a 0.91 ns slew, and put
# its entries 1.47 ns after the mean arrival in sign-off (run signoff-2). A
# gate whose output net spans more than 100 um now drives one buffer beside
# it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 100 * $dbu} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_buffer_${gate_buffers}_net
  puts [format "post_cts: %s drives a buffer in place of %.0f um of wire" [$inst getName] [expr {([$box dx] + [$box dy]) / double($dbu)}]]
  incr gate_buffers
}

# clock leaves
# The tree builder stops dividing a branch once it holds eight sinks, however
# far apart they lie, and it can leave a gated tree's root driving all sixteen
# buffers of its next level, twice the fanout limit. Such leaves ran up to
# 1.4 mm, with clock pin slews of 490 ps at the typical corner. A net with more
# than eight loads is split by halves of its box into groups of at most eight
# within 150 um, each behind a buffer at its centre. On a net of the tree that
# runs beyond 250 um, the register and macro clock pins are grouped alike, and
# each group that lies more than 150 um from the driver gets a buffer.
proc load_groups {members} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ([llength $members] <= 8 && $width + $height <= 150.0)} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set sinks {}
  set driver {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set member [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set driver $member
    } elseif {[$iterm isInputSignal]} {
      lappend loads $member
      set inst [$iterm getInst]
      set driving [lsearch -exact -not [lmap pin [$inst getITerms] {
        expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"}
      }] NULL]
      # the dummy loads of the tree builder leave their outputs open
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && $driving >= 0} {
        lappend sinks $member
      }
    }
  }
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {[llength $loads] > 8} {
    set groups [load_groups $loads]
  } elseif {$length > 250.0 && [llength $sinks] && [llength $driver]} {
    set groups {}
    foreach group [load_groups $sinks] {
      set reach [tcl::mathfunc::max {*}[lmap member $group {
        expr {abs([lindex $member 1] - [lindex $driver 1]) + abs([lindex $member 2] - [lindex $driver 2])}
      }]]
      if {$reach > 150.0} {
        lappend groups $group
      }
    }
  } else {
    continue
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
    set pins [lmap member $group {
      set iterm [lindex $member 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clock_leaf_${split}_$index -net_name clock_leaf_${split}_${index}_net
    incr index
  }
  if {[llength $groups]} {
    puts [format "post_cts: %s (%d loads, %.0f um) gets %d leaf buffers" [$net getName] [llength $loads] $length [llength $groups]]
    incr split
  }
}

# A split of loads spread wide gives more than eight groups, and the net's
# driver then drove them all: on the reduced outline,
# clknet_0_u_pic_skid.spare_clk (32 loads, 559 um) got 11 leaf buffers, over
# the fanout limit of 8 in sign-off (run signoff-reduced-2). Such a driver's
# loads are grouped again, by halves of their box into groups of at most
# eight, each behind one more buffer, until it drives eight at most.
proc split_wide {group_members} {
  if {[llength $group_members] <= 8} {
    return [list $group_members]
  }
  set index [expr {[tcl::mathfunc::max {*}[lmap m $group_members { lindex $m 1 }]] - [tcl::mathfunc::min {*}[lmap m $group_members { lindex $m 1 }]]
    >= [tcl::mathfunc::max {*}[lmap m $group_members { lindex $m 2 }]] - [tcl::mathfunc::min {*}[lmap m $group_members { lindex $m 2 }]] ? 1 : 2}]
  set sorted [lsort -real -index $index $group_members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]]] [split_wide [lrange $sorted $half end]]]
}
for {set level 0} {$level < 3} {incr level} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"
        && [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]] > 8} {
      lappend wide $net
    }
  }
  if {![llength $wide]} {
    break
  }
  foreach net $wide {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      }
    }
    set groups [split_wide $loads]
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
      set pins [lmap member $group {
        set iterm [lindex $member 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location [list $x $y] \
        -buffer_name clock_leaf_${split}_$index -net_name clock_leaf_${split}_${index}_net
      incr index
    }
    puts [format "post_cts: %s drove %d loads, now %d buffers of one more level" [$net getName] [llength $loads] [llength $groups]]
    incr split
  }
}
estimate_parasitics -placement

# reg_clk balance
# clk and reg_clk are related clocks, and the paths between them are timed
# as synchronous. The tree builder balances each clock alone, and the 67
# reg_clk sinks came out 2 to 3 ns earlier than the clk registers at the
# slow corner, which left hold misses of that size at every crossing and
# at the scan lockup latch. Delay cells at the reg_clk root close the gap.
proc clock_lag {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival reg_clk $corner]}]
}
set root [ord::get_db_block]
set root_location [[$root findInst clkbuf_0_reg_clk] getLocation]
set dbu [$root getDbUnitsPerMicron]
set location [list [expr {[lindex $root_location 0] / double($dbu)}] [expr {[lindex $root_location 1] / double($dbu)}]]
for {set stage 0} {$stage < 16} {incr stage} {
  set lag_slow [clock_lag slow]
  set lag_fast [clock_lag fast]
  puts [format "post_cts: reg_clk %d delay cells, clk later by %.3f ns (slow) and %.3f ns (fast)" $stage $lag_slow $lag_fast]
  if {min($lag_slow, $lag_fast) < 0.25} {
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net reg_clk -location $location \
    -buffer_name reg_clk_delay_$stage -net_name reg_clk_delayed_$stage
  estimate_parasitics -placement
}
read_sdc $::env(LUBECK_SDC)
estimate_parasitics -placement
repair_timing_helper

# The hold buffers crowd the register strips of the bank channels, where the
# default search of the detailed placer, bounded at 100 rows, found no site
# for two cells and stopped the stage.
detailed_placement -max_displacement {2000 400}
