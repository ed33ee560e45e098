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

# clock fanout
# The tree builder can leave a gated tree's root driving all sixteen buffers
# of its next level, twice the fanout limit of the kit's Liberty. Such a net
# is split into groups of eight loads, each behind a buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] <= 8} {
    continue
  }
  set group_count [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set location [list [expr {$x / double([llength $members] * $dbu)}] [expr {$y / double([llength $members] * $dbu)}]]
    set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins -location $location \
      -buffer_name clock_split_${split}_$group -net_name clock_split_${split}_${group}_net
  }
  puts "post_cts: [$net getName] split from [llength $loads] loads into $group_count groups"
  incr split
}
estimate_parasitics -placement

# reg_clk balance
# clk and reg_clk are related clocks, and the paths between them are timed
# as synchronous. The tree builder balances each clock alone, and the 67
# reg_clk sinks came out about 2.9 ns earlier than the clk registers at the
# slow corner, which left hold misses of up to 2.9 ns at every crossing and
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
