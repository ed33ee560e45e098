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
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# The extraction reads a copy of the database in a session of its own, since
# extraction reorders the wires that it reads (flow/eco.tcl).
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/$::env(ECO_FIX_SOURCE).odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT)_source.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $::env(EXTRACT_SPEF)
report_corners "as finished"

# second pass
# The stage runs twice. The first pass repairs the finished layout and routes
# the nets that it changes, judging those nets by their estimate. The second
# reads the first's routed layout with its extracted wires, and repairs only
# where that layout misses at some corner: in run eco-fix-7 the first pass
# buffered u_recon.write_data[0] for its capacitance, the estimate of the new
# net put the window's write register 0.072 ns above its hold requirement at
# the fast corner, and routed and extracted it fell 0.008 ns below it. A
# layout without a miss is kept as it is.
if {$::env(ECO_FIX_PASS) eq "second"} {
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
    foreach suffix {odb sdc} {
      file copy -force $::env(RESULTS_DIR)/$::env(ECO_FIX_SOURCE).$suffix $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT).$suffix
    }
    exit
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
# endpoint below the margin here, so nothing changes there.
repair_timing -setup -setup_margin 0.05 -verbose

# late port registers
# Below the fill skid's spare gate, the tree builder and the post-tree leaf
# split strung five buffers over 600 um: a split buffer (clock_leaf_*) that
# drives two tree buffers, one of which drives a single leaf buffer 250 fF
# away. The spare entries came 0.598 ns after the mean arrival at the slow
# corner (run signoff-3). On the clock path of a port register later than
# 0.45 ns, below its clock gate, a tree buffer whose loads are all buffers of
# the tree is taken out, one a round, where its driver then still has at most
# eight loads, so that the registers behind it come one stage earlier. Only a
# buffer driven by another buffer comes out: on the reduced layout the rule
# took out the root buffer of the plan unit's spare tree, which the clock gate
# drives directly, and the weak gate then put the entry 1.786 ns late (run
# reduced-fix-1).
proc clock_cells_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match sg13g2_*lgcp* $master] ? "GCLK" : "X"}]]
    if {$output ne "NULL" && [string match sg13g2_buf_* $master]} {
      lappend found {*}[clock_cells_below [$output getNet]]
    } elseif {$output ne "NULL" && [string match sg13g2_*lgcp* $master]} {
      # a clock gate's enable is timed against its clock as well
      lappend found $inst {*}[clock_cells_below [$output getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}
set port_regs [port_registers]
report_port_skew $port_regs "as finished"
set bypassed {}
set ::empty_nets {}
for {set round 0} {$round < 6} {incr round} {
  set taken 0
  set offsets_now [port_offsets $port_regs slow]
  dict for {member offset} $offsets_now {
    if {$offset <= 0.45} {
      continue
    }
    set net [[[$block findInst [dict get $port_regs $member]] findITerm CLK] getNet]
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
      set upstream [[$buffer findITerm A] getNet]
      if {[regexp {^(clkbuf_|clock_leaf_|delaybuf_)} [$buffer getName]]} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
        }] ""]
        set tree_loads [llength [lsearch -all -inline -regexp [lmap inst $loads { $inst getName }] {^(clkbuf_|clock_leaf_|clock_gate_buffer|delaybuf_)}]]
        set upstream_loads [expr {[llength [$upstream getITerms]] - 1}]
        set upstream_driver [driver_of $upstream]
        set upstream_buffer [expr {$upstream_driver ne ""
          && [string match sg13g2_buf_* [[[$upstream_driver getInst] getMaster] getName]]}]
        # The other loads of the upstream net take the buffer's loads as
        # well and come later. In run reduced-fix-11 the rule took out
        # clkbuf_6_15__f_clk_regs for u_passthru.out_data[107] (0.454 ns late),
        # and the pass-through registers that the upstream net drove directly
        # came out 0.727 ns late (u_passthru.south_stage[99]). So the upstream
        # net must drive tree buffers only, and every other port register
        # below it must be at most 0.30 ns late.
        set upstream_tree_only [expr {[llength [lsearch -all -inline -not -regexp [lmap iterm [$upstream getITerms] {
          expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : "clkbuf_driver"}
        }] {^(clkbuf_|clock_leaf_|clock_gate_buffer|delaybuf_)}]] == 0}]
        set siblings_fit 1
        if {$upstream_tree_only} {
          set below_buffer [lmap inst [clock_cells_below $net] { string map {\\ {}} [$inst getName] }]
          foreach inst [clock_cells_below $upstream] {
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $offsets_now $name] && $name ni $below_buffer && [dict get $offsets_now $name] > 0.30} {
              set siblings_fit 0
              puts [format "eco_fix: %s stays, since %s below its upstream net is %.3f ns late" [$buffer getName] $name [dict get $offsets_now $name]]
              break
            }
          }
        }
        if {$upstream_buffer && $upstream_tree_only && $siblings_fit && $tree_loads == [llength $loads]
            && $upstream_loads - 1 + [llength $loads] <= 8} {
          set name [$buffer getName]
          set ::load_inst [[lindex $loads 0] getName]
          # The buffer is taken out by hand: its loads move to the upstream
          # net, and its empty output net is deleted once the layout is
          # routed. Through the resizer (remove_buffers), a name with escaped
          # brackets found no instance and the resizer then worked on every
          # buffer of the design, and on the reduced layout the global router
          # refused the merge of a gated tree's nets (GRT-0013) and stopped
          # the session (runs/eco_fix.rst).
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $upstream
            }
          }
          odb::dbInst_destroy $buffer
          lappend ::empty_nets $net
          lappend bypassed $name
          puts [format "eco_fix: %s taken out of the clock path of %s, %.3f ns late" $name $member $offset]
          incr taken
          break
        }
      }
      set net $upstream
    }
    if {$taken} {
      break
    }
  }
  if {!$taken} {
    break
  }
  global_route -end_incremental
  set joined [[[$block findInst $::load_inst] findITerm A] getNet]
  est::estimate_parasitic_net [get_nets [$joined getName]]
  sta::delays_invalid
  global_route -start_incremental
}
global_route -end_incremental
puts "eco_fix: [llength $bypassed] split clock buffers taken out"
read_sdc $::env(LUBECK_SDC)
report_port_skew $port_regs "after the clock fixes"

# late clock gates
# On the reduced layout the plan unit's spare gate hangs below eleven
# balancing delay buffers of the clk tree, and its one port register
# (u_cmd.u_plan.spare_request[27]) came 0.619 ns after the mean arrival at the
# slow corner, with no tree buffer below the gate that could come out (run
# reduced-fix-5). The tree builder balanced the gate as a sink, so the gate
# and its own tree add their delay on top. For a port register still later
# than 0.45 ns, the buffer that feeds its clock gate alone is connected to a
# net further up the same path, the one whose arrival at slow brings the
# register nearest to 0.2 ns after the mean, where every port register below
# that buffer then stays within 0.45 ns of the mean and the setup slack into
# the cells below it exceeds the gain by 0.3 ns. Hold from those cells is
# repaired below with the rest.
proc slow_arrival {iterm} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  return [expr {[dict get $arrival clk slow] * 1e9}]
}
set gate_moves {}
set offsets [port_offsets $port_regs slow]
dict for {member offset} $offsets {
  if {$offset <= 0.45} {
    continue
  }
  # the clock gate on the register's clock path, through buffers only
  set net [[[$block findInst [dict get $port_regs $member]] findITerm CLK] getNet]
  set gate ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set gate [$driver getInst]
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$gate eq ""} {
    puts "eco_fix: $member is [format %.3f $offset] ns late with no clock gate on its clock path"
    continue
  }
  set entry_driver [driver_of [[$gate findITerm CLK] getNet]]
  if {$entry_driver eq "" || ![string match sg13g2_buf_* [[[$entry_driver getInst] getMaster] getName]]
      || [llength [[$entry_driver getNet] getITerms]] != 2} {
    puts "eco_fix: [$gate getName] on the clock path of $member has no buffer of its own ahead of it"
    continue
  }
  set entry [$entry_driver getInst]
  if {[lsearch -exact $gate_moves [$entry getName]] >= 0} {
    continue
  }
  set entry_input [$entry findITerm A]
  set start [slow_arrival $entry_input]
  # the port registers and the setup slack below the entry buffer
  set below [clock_cells_below [$entry_driver getNet]]
  set below_offsets {}
  set setup_slack 1e9
  foreach inst $below {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $offsets $name]} {
      lappend below_offsets [dict get $offsets $name]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
          && [[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK}} {
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$slack ne "INF" && $slack < $setup_slack} {
          set setup_slack $slack
        }
      }
    }
  }
  # the nets further up the path, each with its driver's arrival
  set best ""
  set net [$entry_input getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream_driver [driver_of $net]
    if {$upstream_driver eq "" || [[[$upstream_driver getInst] getMaster] isBlock]} {
      break
    }
    set gain [expr {$start - [slow_arrival $upstream_driver]}]
    set predicted [expr {$offset - $gain}]
    set fits [expr {$setup_slack - $gain >= 0.3}]
    foreach other $below_offsets {
      if {abs($other - $gain) > 0.45} {
        set fits 0
      }
    }
    if {$fits && ($best eq "" || abs($predicted - 0.2) < abs([lindex $best 2] - 0.2))} {
      set best [list $net $gain $predicted]
    }
  }
  if {$best eq ""} {
    puts [format "eco_fix: no net up the tree brings %s (%.3f ns late) within bounds" $member $offset]
    continue
  }
  lassign $best net gain predicted
  lappend gate_moves [$entry getName] [$entry_input getNet] $net
  puts [format "eco_fix: %s, which feeds %s, moves from %s to %s: %s %.3f ns late, %.3f ns earlier by arrival, setup slack below %.3f ns" \
    [$entry getName] [$gate getName] [[$entry_input getNet] getName] [$net getName] $member $offset $gain $setup_slack]
}
if {[llength $gate_moves]} {
  global_route -start_incremental
  foreach {name old_net new_net} $gate_moves {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $new_net
  }
  global_route -end_incremental
  foreach {name old_net new_net} $gate_moves {
    est::estimate_parasitic_net [get_nets [$old_net getName]]
    est::estimate_parasitic_net [get_nets [$new_net getName]]
  }
  sta::delays_invalid
  read_sdc $::env(LUBECK_SDC)
  report_port_skew $port_regs "after moving clock gate entries"
}
puts "eco_fix: [expr {[llength $gate_moves] / 3}] clock gate entries moved up the tree"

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

# slew and capacitance
# Each pin over its limit at any corner is mended at its cause. A driver over
# its capacitance limit, or a cell input whose slew is too slow, gets a buffer
# beside the net's driver that takes over the whole net. A macro input whose
# slew is too slow, at the end of a long wire (a window bank's B_WEN and B_MEN
# 1 mm from their driver) or behind a weak delay cell (B_DIN), gets a buffer
# at the pin for the macro pins of that net within 100 um of it. The new
# buffers are strong enough to leave the new nets well inside their limits.
# A pin within 3% of its limit is mended too: on the reduced layout, a far
# macro's A_REN at 0.5995 ns against 0.5952 ns and a register output at
# 300.1 fF against 300 fF were below their limits here and over them in
# sign-off, after the changed nets were routed and the antenna repair of
# eco_fix_finish had added its diodes (run reduced-fix-6).
set violators $::env(RESULTS_DIR)/$::env(ECO_FIX_RESULT)_electrical.rpt
report_check_types -max_slew -max_capacitance -max_count 1000 -digits 5 > $violators
set report [open $violators]
set over_limit {}
set listed 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+) \((VIOLATED|MET)\)} $line -> pin_name limit value]} {
    incr listed
    if {$value > 0.97 * $limit} {
      lappend over_limit $pin_name
    }
  }
}
close $report
if {!$listed} {
  utl::error FLW 932 "no slew or capacitance line read from $violators"
}
puts "eco_fix: [llength $over_limit] pins within 3% of their slew or capacitance limit"
# An SRAM output drives at most 64 fF. The ECO buffers the macro outputs over
# that limit at the pin (flow/eco.tcl), and one that it left just below
# (A_DOUT[7] of a Y bank) came out at 64.95 fF in sign-off once routed (run
# signoff-4). Macro outputs within 5% of their limit at any corner are
# buffered here as well. The limit is the smallest max_capacitance of the
# macro's Liberty files at the three corners.
set macro_limits [dict create]
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {\ycell\s*\(\s*"?(RM_\w+)"?\s*\)} $text -> cell]} {
      continue
    }
    foreach {-> value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
      if {![dict exists $macro_limits $cell] || $value < [dict get $macro_limits $cell]} {
        dict set macro_limits $cell $value
      }
    }
  }
}
puts "eco_fix: macro output limits $macro_limits pF"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set pin [sta_pin $iterm]
    set pin_name [get_full_name $pin]
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_limits $master]} {
      utl::error FLW 931 "no capacitance limit read for the macro $master"
    }
    set limit [dict get $macro_limits $master]
    foreach corner $::env(CORNERS) {
      # pin and wire capacitance of the net in farads, the limit in pF
      set cap [expr {[[get_nets -of_objects $pin] capacitance [sta::find_scene $corner] max] * 1e12}]
      if {$cap > 0.95 * $limit} {
        lappend over_limit $pin_name
        puts [format "eco_fix: %s drives %.1f fF at %s, within 5%% of its limit of %.1f fF" $pin_name [expr {$cap * 1e3}] $corner [expr {$limit * 1e3}]]
        break
      }
    }
  }
}

set handled [dict create]
set electrical_buffers 0
foreach pin_name [lsort -unique $over_limit] {
  if {[dict exists $handled $pin_name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    puts "eco_fix: $pin_name is near or over its limit with no driver"
    continue
  }
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    # a macro output: one buffer at the pin takes over every load
    lassign [iterm_centre $iterm] x y
    set loads [lmap load [lsearch -all -inline -not -exact [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? $load : ""}
    }] ""] { sta_pin $load }]
    set where "at the macro pin"
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    puts "eco_fix: $pin_name is near or over its limit behind a macro output"
    continue
  } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lassign [iterm_centre $iterm] x y
    set loads {}
    foreach load [$net getITerms] {
      lassign [iterm_centre $load] load_x load_y
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]
          && abs($load_x - $x) + abs($load_y - $y) <= 100.0} {
        lappend loads [sta_pin $load]
      }
    }
    set where "at the pin"
  } else {
    lassign [iterm_centre $driver] x y
    set loads [lmap load [lsearch -all -inline -not -exact [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? $load : ""}
    }] ""] { sta_pin $load }]
    set where "beside the driver"
    dict set handled [get_full_name [sta_pin $driver]] 1
  }
  foreach load $loads {
    dict set handled [get_full_name $load] 1
  }
  set net_name [$net getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads -location [list $x $y] \
    -buffer_name eco_fix_electrical_$electrical_buffers -net_name eco_fix_electrical_${electrical_buffers}_net
  puts "eco_fix: $pin_name near or over its limit on $net_name, buffered $where for [llength $loads] loads"
  incr electrical_buffers
}
puts "eco_fix: $electrical_buffers buffers for slew and capacitance"

# hold
# Routing the ECO's repaired nets took up to 0.06 ns from their hold slack.
# Hold is repaired to 0.03 ns at every corner, where setup allows it. The
# endpoints that the repair leaves (RSZ-0064) get a delay cell before the pin
# where setup has 0.8 ns to spare, or a small buffer where it has 0.3 ns.
repair_timing -hold -hold_margin 0.03 -verbose
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set short_pins [lmap path_end [find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 2000 -endpoint_path_count 1] {
    get_full_name [get_property $path_end endpoint]
  }]
  set inserted 0
  foreach name [lsort -unique $short_pins] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack >= 0.8} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$setup_slack >= 0.3} {
      set cell sg13g2_buf_1
    } else {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
      -buffer_name eco_fix_hold_$hold_cells -net_name eco_fix_hold_${hold_cells}_net
    puts [format "eco_fix: %s before %s, hold %.3f ns, setup %.3f ns" $cell $name [get_property $pin slack_min] $setup_slack]
    incr hold_cells
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "eco_fix: $hold_cells cells on endpoints that the hold repair left"

# Routing the nets of the cells that this stage adds took hold slack that
# their estimate did not show: in run eco-fix-6, the buffer beside the output
# of u_recon.write_data[0] (eco_fix_electrical_*) left its capture register
# at -0.008 ns at the fast corner, estimated at +0.030 ns before routing. At
# 0.07 ns the same endpoint was estimated at +0.072 ns and came out at
# -0.008 ns (run eco-fix-7, and a probe on that run's input): the estimate
# of the buffer's new 0.19 pF net gave the last cell of the path 0.190 ns
# where the extracted route gives 0.128 ns. An endpoint whose shortest path
# runs through a cell added here is held to 0.10 ns, with the same delay
# cells and setup bounds as above, and the second pass catches what the
# estimate still hides. A cell counts as added when the stage's start had no
# instance of its name; up to 3e8d96b only placed cells were counted, so
# that the macros and the fixed pass-through registers counted as added, and
# every macro input below the margin got a delay cell.
proc added_cells {} {
  set added [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::old_names $name]} {
      dict set added $name 1
    }
  }
  return $added
}
set margin_cells 0
for {set round 0} {$round < 3} {incr round} {
  set added_cells [added_cells]
  set short_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.10 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin_name [string map {\\ {}} [get_full_name [get_property $point pin]]]
      set slash [string last / $pin_name]
      if {$slash > 0 && [dict exists $added_cells [string range $pin_name 0 [expr {$slash - 1}]]]} {
        lappend short_pins [get_full_name [get_property $path_end endpoint]]
        break
      }
    }
  }
  set inserted 0
  foreach name [lsort -unique $short_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco_fix: $name is a port, and gets no delay cell"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack >= 0.8} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$setup_slack >= 0.3} {
      set cell sg13g2_buf_1
    } else {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
      -buffer_name eco_fix_margin_$margin_cells -net_name eco_fix_margin_${margin_cells}_net
    puts [format "eco_fix: %s before %s, hold %.3f ns through an added cell, setup %.3f ns" $cell $name [get_property $pin slack_min] $setup_slack]
    incr margin_cells
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "eco_fix: $margin_cells cells on endpoints behind cells added here"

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
