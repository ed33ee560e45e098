source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
set block [ord::get_db_block]

# global route of the routed design
# Incremental routing of the repaired nets starts from a global route, and the
# resizer estimates the nets that it changes from it.
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# extracted parasitics
# Placement estimates missed the detours of routed wires around the macros
# (one clock-gate enable came out at 223 fF and a 3.3 ns slew), so the repair
# reads the routed wires. Nets that it changes fall back to the global route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef

# clock gate enables
# A gate's clock arrives ahead of its registers, so its enable has less time
# than any other path, and the placer can leave the enable's last cell beside
# the logic of its other inputs. The fill skid's gate ended 1.1 mm of wire from
# fill_valid, 0.33 ns short after repair. The last cell of each failing enable
# is moved next to its gate, and its nets are routed globally again.
global_route -start_incremental
set moved_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_pin [get_pins "[$inst getName]/GATE"]
  if {[get_property $gate_pin slack_max] >= 0.05} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) < 100 * [$block getDbUnitsPerMicron]} {
    continue
  }
  $driver setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
  lappend moved_cells $driver
  puts "eco: [$driver getName] moved next to [$inst getName]"
}
set moved_nets {}
foreach driver $moved_cells {
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $moved_nets $net] < 0} {
      lappend moved_nets $net
    }
  }
}
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach net $moved_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
sta::delays_invalid

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# net signatures
# A net whose pins change or move loses its wires and is routed again. The
# rest keep theirs.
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

# Sign-off extracts the layout with its own rules, and detailed routing of
# the repair moves neighbouring wires, so slew, capacitance and hold are
# repaired with margins.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.08 -verbose

# hold leftovers
# The hold repair can stop with endpoints still short (RSZ-0064). Each such
# endpoint whose setup slack allows it gets a delay cell before the pin.
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set short_pins [lmap path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1] {
    get_full_name [get_property $path_end endpoint]
  }]
  set inserted 0
  foreach name [lsort -unique $short_pins] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 1.5} {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $net] -load_pins $pin \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_${hold_cells}_net
    incr hold_cells
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "eco: $hold_cells delay cells on endpoints that the hold repair left"

# Only new and resized cells move. The others stay where they were routed.
set old_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [lsearch -exact $moved_cells $inst] < 0} {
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
# Read back from the routed database, wires of some port nets and of earlier
# repair nets stop the detailed router (DRT-1010, non-orthogonal wire), whether
# the repair touched them or not. With ECO_FULL_ROUTE set, as the eco stage
# sets it, every signal wire is cleared and the whole design is routed again
# from the global route.
global_route -end_incremental
if {[env_var_equals ECO_FULL_ROUTE 1]} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: every signal wire cleared"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
if {$antenna_nets} {
  puts "eco: $antenna_nets nets still break the antenna rule after five rounds of repair"
}

# finishing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's minimum-area patches from the wires, so the
# database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
