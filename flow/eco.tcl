source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
set block [ord::get_db_block]

source [file dirname [info script]]/eco_parasitics.tcl

# global route of the routed design
# Incremental routing of the repaired nets starts from a global route, and the
# resizer estimates the nets that it changes from it.
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
source [file dirname [info script]]/macro_diodes.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# extracted parasitics
# Placement estimates missed the detours of routed wires around the macros
# (one clock-gate enable came out at 223 fF and a 3.3 ns slew), so the repair
# reads the routed wires. Nets that it changes fall back to the global route.
# Extraction reorders the wires that it reads and drops their end extensions,
# which left corners narrower than the Metal2 width rule and stopped the
# incremental detailed route (DRT-1010), so it runs in a session of its own.
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_route.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $::env(RESULTS_DIR)/5_route.spef
# the port budgets' reference register is picked on the extracted wires, as in
# sign-off (flow/eco_fix.tcl)
sta::delays_invalid
read_sdc $::env(LUBECK_SDC)

report_corners "as routed"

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

# port register clocks
# Port budgets count from the mean clock arrival, so registers on port paths
# must be clocked within 0.5 ns of it at every corner. The tree was balanced
# on placement estimates, and once extracted the residual FIFO's entries came
# 0.66 ns early (run signoff-2). Early port registers get delay cells ahead of
# their clock gate, or ahead of their own clock pins where no gate leads to
# them, until they come within 0.25 ns of the mean at the slow corner.
# the clock gate above a register, or the net at its clock pin
proc clock_group {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  set leaf $net
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [list gate [$driver getName]]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list leaf [$leaf getName]]
}

set port_regs [port_registers]
report_port_skew $port_regs "as routed"

# insert_buffer -location stops on a floating point fault until the detailed
# placer has read the rows, which check_placement makes it do
check_placement
set ::clock_cells {}
global_route -start_incremental
for {set round 0} {$round < 6} {incr round} {
  set offsets [port_offsets $port_regs slow]
  set groups [dict create]
  dict for {member offset} $offsets {
    set group [clock_group [dict get $port_regs $member]]
    if {[llength $group]} {
      dict lappend groups $group $member
    }
  }
  set inserted 0
  dict for {group members} $groups {
    lassign $group kind name
    set times [lmap member $members { dict get $offsets $member }]
    set need [expr {-0.25 - [tcl::mathfunc::min {*}$times]}]
    set room [expr {0.30 - [tcl::mathfunc::max {*}$times]}]
    if {$need < 0.10 || $room < 0.10} {
      continue
    }
    if {$kind eq "gate"} {
      set cell [expr {min($need, $room) > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set load_pins [get_pins "$name/CLK"]
      set anchor [[ord::get_db_block] findInst $name]
      set net [[[$anchor findITerm CLK] getNet] getName]
    } else {
      set cell sg13g2_buf_4
      set load_pins [lmap member $members { get_pins "[dict get $port_regs $member]/CLK" }]
      set anchor [[ord::get_db_block] findInst [dict get $port_regs [lindex $members 0]]]
      set net $name
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$anchor getLocation] x y
    set index [llength $::clock_cells]
    insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clock_$index -net_name eco_clock_${index}_net
    # insert_buffer appends a number to the name that it is given
    set pin_inst [[ord::get_db_block] findInst [expr {$kind eq "gate" ? $name : [dict get $port_regs [lindex $members 0]]}]]
    foreach iterm [[[$pin_inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ::clock_cells [$iterm getInst]
      }
    }
    puts [format "eco: %s ahead of %s %s, %d port registers, %.3f ns early" $cell $kind $name [llength $members] [expr {-[tcl::mathfunc::min {*}$times]}]]
    incr inserted
  }
  if {!$inserted} {
    break
  }
  global_route -end_incremental
  foreach inst [lrange $::clock_cells end-[expr {$inserted - 1}] end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  sta::delays_invalid
  global_route -start_incremental
}
global_route -end_incremental
puts "eco: [llength $::clock_cells] clock delay cells for port registers"
read_sdc $::env(LUBECK_SDC)
report_port_skew $port_regs "balanced"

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

report_corners "before repair"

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

# macro outputs
# An SRAM output drives at most 64 fF, and the resizer leaves a macro's own
# pin alone: one window bank's A_DOUT[13] carried 67.5 fF at the slow corner
# (run signoff-2). Each macro output over its limit gets a buffer at the pin.
# Buffering every macro output with loads beyond 200 um (37 of them) crowded
# the bank edges until the incremental global route overflowed (GRT-0116).
set violators $::env(RESULTS_DIR)/5_4_eco_capacitance.rpt
report_check_types -max_capacitance -violators > $violators
set report [open $violators]
set over_limit {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend over_limit "$inst_name/$pin_name"
    }
  }
}
close $report
# Pins are taken in the order of their names, so that two builds of the same
# inputs name and place the buffers alike (a handle's text holds a memory
# address, and ordering by it let make-signoff-1 buffer four pins of the
# reduced outline in another order than the signed-off build).
set pin_buffers 0
foreach pin_name [lsort -dictionary -unique $over_limit] {
  set slash [string last / $pin_name]
  set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] \
    findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  set pin_box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]] \
    -buffer_name eco_pin_$pin_buffers -net_name eco_pin_${pin_buffers}_net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its capacitance limit, buffered at the pin"
  incr pin_buffers
}
puts "eco: $pin_buffers macro outputs buffered at the pin"

# Routing the repaired nets moves their neighbours' wires by a little, so
# slew, capacitance and timing are repaired with margins.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.10 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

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
    if {[get_property $pin slack_max] < 0.8} {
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
      && [lsearch -exact $moved_cells $inst] < 0 && [lsearch -exact $::clock_cells $inst] < 0} {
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
# A buffer put before an SRAM pin, or on an SRAM output, leaves a net
# without the diode of flow/macro_diodes.tcl; it gets one here, legalized
# alone, and is routed with the other changed nets.
place_macro_diodes eco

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
# Only the nets that the repair changed are routed again. Should the router
# still stop on a kept wire, or with ECO_FULL_ROUTE set, every signal wire is
# cleared and the whole design is routed again from the global route. The
# global route of the changed nets may leave a little overflow at the bank
# edges, which the detailed router clears, so it is reported, not stopped on.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
proc clear_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: every signal wire cleared"
}
if {[env_var_equals ECO_FULL_ROUTE 1]} {
  clear_signal_wires
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: the detailed router stopped on the kept wires ($message), so the whole design is routed again"
  clear_signal_wires
  detailed_route {*}$route_args
}

# The antenna repair and the fill run from this database in a stage of their
# own (flow/eco_finish.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
