# EST-0104 probe (run est-probe-1, runs/eco_fix.rst): run with the installed
# flow's Makefile as RUN_SCRIPT on the routed example design gcd of the kit's
# platform, with MODE one of control, none, destroy_now, estimate_empty,
# reest, outside_grt, no_repair_first, sta_edit, late_destroy, late_both
# (run est-probe-1), or replace_after, edit_write and then fresh (run
# est-probe-2). replace_after makes the edit of mode none and resizes a
# buffer with replace_cell in place of insert_buffer. edit_write makes the
# edit of mode none, routes it globally and writes probe_edit.odb; fresh
# loads that database in a new session and calls insert_buffer on the joined
# net, as the last-fix stage's passes after its clock pass do.
# It is a probe of the resizer's behaviour, not a check of the design.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(MODE) eq "fresh"} {
  load_design probe_edit.odb 5_route.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
if {$::env(MODE) ne "outside_grt"} { global_route -start_incremental }
if {$::env(MODE) ne "no_repair_first"} { repair_timing -setup -setup_margin 0.05 }
if {$::env(MODE) eq "fresh"} {
  set file [open $::env(RESULTS_DIR)/probe_edit.txt]
  set upname [string trim [read $file]]
  close $file
  global_route -end_incremental
  sta::delays_invalid
  global_route -start_incremental
  global_route -end_incremental
  set pin [lindex [get_pins -of_objects [get_nets $upname] -filter "direction==input"] 0]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $upname -load_pins $pin -buffer_name probe_buf -net_name probe_net
  puts "PROBE OK"
  exit
}
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
# pick a buffer driven by a buffer
set victim ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set up [[$inst findITerm A] getNet]
    foreach it [$up getITerms] { if {[$it isOutputSignal] && [string match sg13g2_buf_* [[[$it getInst] getMaster] getName]]} { set victim $inst } }
  }
  if {$victim ne ""} break
}
puts "victim [$victim getName]"
set net [[$victim findITerm X] getNet]
set upstream [[$victim findITerm A] getNet]
set load ""
if {$::env(MODE) eq "sta_edit"} {
  set vname [$victim getName]
  set netname [$net getName]
  set upname [$upstream getName]
  foreach pin [get_pins -of_objects [get_nets $netname] -filter "direction==input"] {
    set pname [get_full_name $pin]
    disconnect_pin $netname $pin
    connect_pin $upname [get_pins $pname]
  }
  disconnect_pin $upname [get_pins $vname/A]
  disconnect_pin $netname [get_pins $vname/X]
  delete_instance [get_cells $vname]
  delete_net [get_nets $netname]
} elseif {$::env(MODE) ne "control"} { foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set load [$iterm getInst]; $iterm disconnect; $iterm connect $upstream } }
if {$::env(MODE) ni {late_destroy late_both}} { odb::dbInst_destroy $victim } }
if {$::env(MODE) eq "destroy_now"} { odb::dbNet_destroy $net }
if {$::env(MODE) ne "outside_grt"} { global_route -end_incremental }
est::estimate_parasitic_net [get_nets [$upstream getName]]
if {$::env(MODE) eq "late_both"} { est::estimate_parasitic_net [get_nets [$net getName]] }
if {$::env(MODE) eq "estimate_empty_x"} { catch {est::estimate_parasitic_net [get_nets [$net getName]]} m; puts "empty: $m" }
if {[string match reest* $::env(MODE)]} { estimate_parasitics -global_routing }
if {$::env(MODE) eq "reest_spef"} { read_spef probe.spef; est::estimate_parasitic_net [get_nets [$upstream getName]]; report_parasitic_annotation }
sta::delays_invalid
report_checks -path_delay max -digits 3
global_route -start_incremental
global_route -end_incremental
puts "global_route done"
if {$::env(MODE) eq "edit_write"} {
  orfs_write_db $::env(RESULTS_DIR)/probe_edit.odb
  set file [open $::env(RESULTS_DIR)/probe_edit.txt w]
  puts $file [$upstream getName]
  close $file
  puts "PROBE OK"
  exit
}
if {$::env(MODE) eq "replace_after"} {
  replace_cell [[[driver_of_net $upstream] getInst] getName] sg13g2_buf_16
  puts "PROBE OK"
  exit
}
set pin [lindex [get_pins -of_objects [get_nets [$upstream getName]] -filter "direction==input"] 0]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$upstream getName] -load_pins $pin -buffer_name probe_buf -net_name probe_net
if {$::env(MODE) in {late_destroy late_both}} { odb::dbInst_destroy $victim; odb::dbNet_destroy $net; repair_timing -hold -hold_margin 0.0; insert_buffer -buffer_cell sg13g2_buf_4 -net [$upstream getName] -load_pins [lindex [get_pins -of_objects [get_nets [$upstream getName]] -filter "direction==input"] 0] -buffer_name probe_buf2 -net_name probe_net2 }
puts "PROBE OK"
