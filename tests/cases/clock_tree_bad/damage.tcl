source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
read_sdc $::env(LUBECK_SDC)
set block [ord::get_db_block]
set reasons {}

# three delay cells in front of one SRAM clock pin
set macros [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set sram_pin "[lindex $macros 0]/A_CLK"
foreach index {0 1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [sta::find_pin $sram_pin] \
    -buffer_name clock_bad_delay_$index -net_name clock_bad_delay_net_$index
}
lappend reasons "$sram_pin +"

# twelve more registers on the largest leaf net
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers [list [get_full_name $pin] $iterm [[$iterm getNet] getName]]
  }
}
set sizes {}
foreach entry $registers {
  dict incr sizes [lindex $entry 2]
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
set leaf_net [$block findNet $leaf]
set moved 0
foreach entry [lsort -index 0 $registers] {
  lassign $entry name iterm net
  if {$net eq $leaf} continue
  $iterm disconnect
  $iterm connect $leaf_net
  incr moved
  if {$moved == 12} break
}
set loads [llength [lmap iterm [$leaf_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
lappend reasons "$leaf with $loads"

write_db $::env(BAD_ODB)
set file [open $::env(BAD_REASONS) w]
puts $file [join $reasons "\n"]
close $file
puts "damaged: $sram_pin behind three delay cells, $leaf with $loads loads"
