# Last fixes on the finished layout
# The ECO (flow/eco.tcl) repairs the routed design in one round, and routing
# its repaired nets leaves a few misses that only the extracted layout shows:
# in run signoff-3, hold at the fast corner on one fill request skid entry,
# slew and capacitance on ten nets whose driver is weak or whose wire is long,
# and the fill skid's spare entries 0.1 ns later than port skew allows. This
# stage reads the finished layout with its extracted wires at the three
# corners of sign-off, fixes each such miss where it lies, and routes only the
# nets that it changes. Antenna repair and fill follow in a stage of their own
# (flow/eco_finish.tcl), as after the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FIX_SOURCE).odb $::env(ECO_FIX_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/eco_parasitics.tcl

# The changed nets are routed from a global route, and the resizer estimates
# them from it.
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
source [file dirname [info script]]/macro_diodes.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# The extraction reads a copy of the database in a session of its own, since
# extraction reorders the wires that it reads (flow/eco.tcl).
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/$::env(ECO_FIX_SOURCE).odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT)_source.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $::env(EXTRACT_SPEF)
# The port budgets take the register nearest the mean clock arrival as their
# reference (at_mean_arrival). The SDC read above picked it before the
# extracted wires were loaded. In the reduced build of 7f0b60e the register so
# picked came 1.19 ns after the extracted mean, so that this stage read hold at
# the output ports at -1.06 ns and setup into the picture skid's clock gate
# enable at -0.73 ns, where sign-off, which reads the wires before the SDC,
# sees neither, and the second repair pass stopped in repair_timing with
# RSZ-0074 while it mended them. The SDC is read again on the extracted wires,
# as sign-off reads it.
sta::delays_invalid
read_sdc $::env(LUBECK_SDC)
report_corners "as finished"

# A pass with nothing to change writes its source as its result.
proc keep_source {} {
  foreach suffix {odb sdc} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_FIX_SOURCE).$suffix $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT).$suffix
  }
  exit
}

# second pass
# The stage runs in five passes (the Makefile's eco_fix). Two clock passes
# make the clock fixes below and route them; the first repair pass repairs
# the clock passes' layout and routes the nets that it changes, judging
# those nets by their estimate. The second, and then the third, reads the
# pass before's routed layout with its extracted wires, and repairs only
# where that layout misses at some corner: in run eco-fix-7 the first pass
# buffered u_recon.write_data[0] for its capacitance, the estimate of the new
# net put the window's write register 0.072 ns above its hold requirement at
# the fast corner, and routed and extracted it fell 0.008 ns below it. A
# layout without a miss is kept as it is. On the reduced layout the second
# pass's own routing left setup at -0.071 ns and ten port buffers over their
# capacitance limit (run reduced-fix-12), which a third pass mends.
if {$::env(ECO_FIX_PASS) in {second third}} {
  set misses {}
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -corner $corner] < 0} {
      lappend misses "setup at $corner"
    }
    if {[sta::worst_slack -min -corner $corner] < 0} {
      lappend misses "hold at $corner"
    }
  }
  # The SDC sets no fanout limit, and the fanout count stopped the session
  # with a segmentation fault in OpenSTA's fanout check.
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count]] {
    if {$count} {
      lappend misses "$count pins over their $kind limit"
    }
  }
  set port_regs [port_registers]
  foreach corner $::env(CORNERS) {
    dict for {name offset} [port_offsets $port_regs $corner] {
      if {abs($offset) > 0.5} {
        lappend misses "port skew at $corner"
        break
      }
    }
  }
  if {![llength $misses]} {
    puts "eco_fix: the routed layout misses nothing at any corner, and is kept as it is"
    keep_source
  }
  puts "eco_fix: the routed layout misses [join $misses {, }], and is repaired again"
}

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
set old_masters [dict create]
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [string map {\\ {}} [$inst getName]] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# insert_buffer -location needs the rows read by the detailed placer. With
# the fillers removed and the rows read after the incremental global route
# had started, the first resizer step stopped with EST-0104 (inconsistent
# parasitics state); in the order of flow/eco.tcl, used here, the same steps
# ran in a trial.
check_placement
global_route -start_incremental
# Setup is repaired to 0.05 ns first. On the reduced layout, where no clock
# buffer came out, the first resizer step later in the stage stopped with
# EST-0104 (inconsistent parasitics state, runs reduced-fix-2 to -4); with
# this repair as the stage's first resizer step, in the first incremental
# route, every later step ran (run reduced-fix-5). The base has no setup
# endpoint below the margin here, so nothing changes there. The clock passes
# leave setup to the repair passes.
# The repair only resizes cells: on the base layout of 9b5cdb9 it stopped
# with RSZ-0074 (a net with a global route to one of its two pins) on the
# output net of a nand4 whose loads it had just buffered, with pin swaps and
# without them (run make-signoff-7), and a resized cell keeps its nets.
set ::setup_moves {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
if {![string match clock* $::env(ECO_FIX_PASS)]} {
  repair_timing -setup -setup_margin 0.05 {*}$::setup_moves -verbose
}

# The clock fixes, which reconnect tree buffers, clock gate entries and SRAM
# clock buffers by hand, run in passes of their own (ECO_FIX_PASS=clock and
# clock_second, the second on the first one's routed layout, extracted),
# whose sessions make no other edit than resizing tree buffers and route what
# they changed. After such a hand edit, the next insert_buffer of the same
# session stopped with EST-0104 (inconsistent parasitics state) in run
# eco-fix-10 and on the flow's own small example design in every variant
# tried (run est-probe-1); a session that loads the edited database has no
# such state (run est-probe-2). The repair passes mend setup, slew,
# capacitance and hold on the edited layout, extracted, and make no hand
# edit.
set port_regs [port_registers]
report_port_skew $port_regs "as finished"
set bypassed {}
set ::empty_nets {}
set gate_moves {}
set leaf_moves {}
set macro_moves {}
if {[string match clock* $::env(ECO_FIX_PASS)]} {
  # it ends the incremental global route opened above
  source [file dirname [info script]]/eco_fix_clock.tcl
} else {
  global_route -end_incremental
}

# The split and leaf buffers are buf_8. Once a tree buffer is taken out, the
# buf_8 ahead of it drives that buffer's long wire: in run eco-fix-1,
# clock_leaf_9 then drove 294 fF with a 0.232 ns slew, and the spare entries
# were still 0.588 ns late once routed, where the estimate of the new wire had
# read 0.407 ns. So every buf_8 of the tree on the clock path of a port
# register later than 0.35 ns, below its gate, becomes a buf_16.
proc clock_path_buffers {inst_name} {
  set found {}
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    lappend found $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $found
}
global_route -start_incremental
set upsized [dict create]
dict for {member offset} [port_offsets $port_regs slow] {
  if {$offset <= 0.35} {
    continue
  }
  foreach buffer [clock_path_buffers [dict get $port_regs $member]] {
    set name [$buffer getName]
    if {[[$buffer getMaster] getName] eq "sg13g2_buf_8" && [regexp {^(clkbuf_|clock_leaf_|delaybuf_)} $name]
        && ![dict exists $upsized $name]} {
      replace_cell $name sg13g2_buf_16
      dict set upsized $name 1
      puts [format "eco_fix: %s made a buf_16 on the clock path of %s, %.3f ns late" $name $member $offset]
    }
  }
}
global_route -end_incremental
sta::delays_invalid
read_sdc $::env(LUBECK_SDC)
report_port_skew $port_regs "after upsizing"
set latest ""
dict for {member offset} [port_offsets $port_regs slow] {
  if {$latest eq "" || $offset > [lindex $latest 1]} {
    set latest [list [dict get $port_regs $member] $offset]
  }
}
report_checks -path_delay max -to [get_pins "[lindex $latest 0]/D"] -corner slow -format full_clock_expanded \
  -fields {cap slew fanout} -digits 3
global_route -start_incremental
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The clock pass keeps a layout that it did not change as it is, and makes
# no other repair.
if {[string match clock* $::env(ECO_FIX_PASS)]} {
  if {![llength $bypassed] && ![llength $leaf_moves] && ![llength $gate_moves] && ![llength $macro_moves] && ![dict size $upsized]} {
    puts "eco_fix: no clock fix is needed, and the layout is kept as it is"
    keep_source
  }
} else {
  source [file dirname [info script]]/eco_fix_repair.tcl
}

# Only new and resized cells move.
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
# A buffer put before an SRAM pin, or on an SRAM output, leaves a net
# without the diode of flow/macro_diodes.tcl; it gets one here, legalized
# alone, and is routed with the other changed nets.
place_macro_diodes "eco fix $::env(ECO_FIX_PASS)"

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
puts "eco_fix: $changed nets to route again"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_FIX_RESULT)_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}
sta::delays_invalid
report_corners "before routing"
report_port_skew $port_regs "before routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_FIX_RESULT)_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco_fix: the detailed router stopped on the kept wires ($message), so the whole design is routed again"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}
foreach net $::empty_nets {
  odb::dbNet_destroy $net
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT).sdc
