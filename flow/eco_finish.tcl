source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FINISH_SOURCE).odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
set block [ord::get_db_block]
source [file dirname [info script]]/eco_parasitics.tcl

# antennas
# In the ECO's own session, the detailed router refused the global route of
# the first antenna repair (DRT-0352, input route guides congested, run
# eco-2b), also with every signal wire cleared (run eco-2c). The repair runs
# here in a session of its own, as the flow's detailed route stage runs it.
# Should the router still refuse a round, that round's diodes are taken out
# again, so that no net is left with an unrouted pin, and the repair stops.
proc antenna_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1]
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  set before [dict create]
  foreach name [antenna_cells] {
    dict set before $name 1
  }
  repair_antennas
  if {[catch {detailed_route {*}$route_args} message]} {
    set removed 0
    foreach name [antenna_cells] {
      if {![dict exists $before $name]} {
        odb::dbInst_destroy [$block findInst $name]
        incr removed
      }
    }
    puts "eco: the detailed router refused antenna round $round ($message), and its $removed diodes were taken out"
    break
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log]
if {$antenna_nets} {
  puts "eco: $antenna_nets nets still break the antenna rule"
}

# finishing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's minimum-area patches from the wires, so the
# database is written first.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FINISH_RESULT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_FINISH_RESULT).sdc

source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_FINISH_RESULT).spef
read_corner_parasitics $::env(RESULTS_DIR)/$::env(ECO_FINISH_RESULT).spef
sta::delays_invalid
read_sdc $::env(LUBECK_SDC)
report_corners "after repair and routing"
report_port_skew [port_registers] "after repair and routing"
