source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The resizer estimates its own parasitics, and placement estimates missed
# the detours of routed wires around the macros (one clock-gate enable came
# out at 223 fF and a 3.3 ns slew). A fresh global route of the routed
# design follows the same detours, so the repair runs on its estimates.
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# net signatures
# A net whose pins change or move loses its wires and is routed again. The
# rest keep theirs.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# repair
global_route -start_incremental
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set old_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
}
repair_design -verbose
repair_timing_helper

# Only new and resized cells move. The others stay where they were routed.
set old_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    lappend old_cells $inst
  }
}
foreach inst $old_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {2000 400}
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_connect

# routing
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# finishing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
