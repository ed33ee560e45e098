# Clock fixes of the last-fix stage (flow/eco_fix.tcl, ECO_FIX_PASS=clock):
# late port registers' tree buffers are taken out and late clock gate entries
# moved up the tree, by hand. Sourced at the top level of that session, whose
# variables and procedures it uses.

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

# arrival at a pin at the slow corner, in ns
proc slow_arrival {iterm} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise 1]
  return [expr {[dict get $arrival clk slow] * 1e9}]
}

# The tree buffers that drive nothing once the moved buffers have left their
# nets are taken out, up to the first net that still has a load; their empty
# nets are deleted once the layout is routed.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return
    }
    set upstream [[$buffer findITerm A] getNet]
    puts "eco_fix: [$buffer getName] drives nothing after the move, and is taken out"
    odb::dbInst_destroy $buffer
    lappend ::empty_nets $net
    set net $upstream
  }
}
# late leaves of a gated tree
# Below the fill skid's head gate on the reduced layout, the post-tree leaf
# split left four leaf buffers beside their registers, 300 to 360 um north of
# the tree buffers that drive them, which sit about 300 um south of the gate:
# the clock went south and came back north through two or three more stages,
# and 18 out_data registers came 0.62 ns after the mean at the slow corner once
# routed (run reduced-fix-14), where the gate's own buffer drives a net 40 to
# 140 um from those leaves 0.42 to 0.55 ns earlier. For a port register later
# than 0.45 ns at slow below a clock gate, the leaf buffer that drives its
# clock pin, and only registers, is connected to another net of the same gated
# tree that a tree buffer drives, with fewer than eight loads: the one whose
# predicted arrival brings the latest port register below the leaf nearest to
# 0.2 ns after the mean, where every port register below the leaf then stays
# within 0.45 ns of the mean, the leaf gains at least 0.05 ns, and the setup
# slack into the registers below exceeds the gain by 0.1 ns. (The least gain was
# 0.1 ns until the base build of the RTL of 069096a left clock_leaf_61 below
# the ilf skid's head gate 0.524 ns late at slow, over the 0.5 ns port skew
# limit, where the best net of its gated tree gained 0.090 ns by prediction;
# the prediction agreed with the routed reading within 0.01 ns on
# reduced-fix-15.) The margin is less
# than the gate rule's 0.3 ns, since these registers' setup comes from their
# input ports through hold delay cells that their lateness called for (run
# reduced-fix-14: fill_data[62] to out_data[62] at 0.474 ns through four delay
# cells of 0.7 ns each), and in probe probe-leaf-1 a margin of 0.3 ns kept the
# leaf of out_data[62] where it was. Where the setup slack below is short of
# the gain and 0.1 ns, the hold delay cells on the short setup paths are taken
# out, as far as hold allows (below): the hold repair put them there when these
# registers' clock came later still, and in probe probe-leaf-4 the fill skid's
# out_data registers below clock_leaf_196 kept 0.196 ns of setup behind such
# cells, with 0.5 ns of hold slack at fast. The repair passes repair setup and
# hold after. The arrival at the leaf on the new net is predicted as the
# arrival at that net's driver plus 0.4 ps per um of Manhattan distance from it
# (this tree's routed wires at slow, run reduced-fix-14: 0.27 to 0.38 ps per
# um). Hold from the registers below is repaired with the rest; tree buffers
# that then drive nothing are taken out.
proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets_below $output]
      }
    }
  }
  return $found
}
proc input_loads {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]]
}
# Freeing setup slack: the hold delay cells (hold*, dlygate) on the setup
# paths at slow into the data pins of the given registers, for every path
# whose slack is below the limit, are taken out one by one from the path's
# start until the path's slack plus their slow delays reaches the limit, where
# at every corner the worst hold path through each cell so taken keeps 0.1 ns
# of slack after the fast delays of all cells taken from it. The result lists
# each cell with its slow delay, or is "none" where the limit can't be reached.
proc cell_delays {path_end} {
  set delays {}
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[llength $previous] && [lindex $previous 0] eq $inst} {
      lappend delays $inst [expr {$arrival - [lindex $previous 1]}]
    }
    set previous [list $inst $arrival]
  }
  return $delays
}
proc is_hold_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [string match hold* $name]
    && [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}
# per corner, the worst hold path through a hold cell: its slack and the
# delay of every cell on it
proc hold_paths {name} {
  if {![info exists ::hold_path_cache]} {
    set ::hold_path_cache [dict create]
  }
  if {![dict exists $::hold_path_cache $name]} {
    set found {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay min -through [get_pins $name/X] -corner $corner] {
        lappend found [list [get_property $path_end slack] [cell_delays $path_end]]
      }
    }
    dict set ::hold_path_cache $name $found
  }
  return [dict get $::hold_path_cache $name]
}
proc holds_allow {taken} {
  foreach name $taken {
    foreach path [hold_paths $name] {
      lassign $path slack delays
      set lost 0.0
      foreach {cell delay} $delays {
        if {$cell in $taken} {
          set lost [expr {$lost + $delay}]
        }
      }
      if {$slack - $lost < 0.1} {
        return 0
      }
    }
  }
  return 1
}
proc free_setup {insts limit already} {
  set taken {}
  set delays_taken [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
          || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        continue
      }
      set pin [sta_pin $iterm]
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= $limit} {
        continue
      }
      # The paths are read out first: a later find_timing_paths frees the
      # path ends of the one before.
      set paths {}
      foreach path_end [find_timing_paths -path_delay max -to $pin -corner slow -group_path_count 10 -endpoint_path_count 10 -slack_max $limit] {
        lappend paths [list [get_property $path_end slack] [cell_delays $path_end]]
      }
      foreach path $paths {
        lassign $path path_slack path_delays
        set freed 0.0
        set cells {}
        foreach {cell delay} $path_delays {
          if {[is_hold_cell $cell]} {
            lappend cells $cell $delay
            if {$cell in $taken || $cell in $already} {
              set freed [expr {$freed + $delay}]
            }
          }
        }
        foreach {cell delay} $cells {
          if {$path_slack + $freed >= $limit} {
            break
          }
          if {$cell in $taken || $cell in $already || ![holds_allow [concat $taken $already [list $cell]]]} {
            continue
          }
          lappend taken $cell
          dict set delays_taken $cell $delay
          set freed [expr {$freed + $delay}]
        }
        if {$path_slack + $freed < $limit} {
          return none
        }
      }
    }
  }
  return $delays_taken
}
set offsets [port_offsets $port_regs slow]
set leaves_seen {}
set added_loads [dict create]
set removed_holds {}
dict for {member offset} $offsets {
  if {$offset <= 0.45} {
    continue
  }
  set leaf_net [[[$block findInst [dict get $port_regs $member]] findITerm CLK] getNet]
  set leaf_driver [driver_of $leaf_net]
  if {$leaf_driver eq ""} {
    continue
  }
  set leaf [$leaf_driver getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]
      || ![regexp {^(clkbuf_|clock_leaf_|delaybuf_)} [$leaf getName]] || [$leaf getName] in $leaves_seen} {
    continue
  }
  lappend leaves_seen [$leaf getName]
  if {[llength [tree_nets_below $leaf_net]] > 1} {
    puts "eco_fix: [$leaf getName], the leaf of $member, drives tree buffers too and stays"
    continue
  }
  # the clock gate above the leaf, through buffers only
  set gate ""
  set net [[$leaf findITerm A] getNet]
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
    puts "eco_fix: [$leaf getName], the leaf of $member, has no clock gate above it and stays"
    continue
  }
  set leaf_input [$leaf findITerm A]
  set from [$leaf_input getNet]
  set start [slow_arrival $leaf_input]
  lassign [iterm_centre $leaf_input] leaf_x leaf_y
  # the port registers and the setup slack below the leaf
  set below_offsets {}
  set setup_slack 1e9
  foreach inst [clock_cells_below $leaf_net] {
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
  set latest [tcl::mathfunc::max {*}$below_offsets]
  set best ""
  set largest_gain -1e9
  set below_insts [clock_cells_below $leaf_net]
  foreach candidate [tree_nets_below [[$gate findITerm GCLK] getNet]] {
    set driver [driver_of $candidate]
    if {$candidate eq $from || $candidate eq $leaf_net || $driver eq ""
        || ![regexp {^(clkbuf_|clock_leaf_|clock_gate_buffer|delaybuf_)} [[$driver getInst] getName]]} {
      continue
    }
    set loads [expr {[input_loads $candidate] + ([dict exists $added_loads $candidate] ? [dict get $added_loads $candidate] : 0)}]
    if {$loads >= 8} {
      continue
    }
    lassign [iterm_centre $driver] driver_x driver_y
    set predicted_input [expr {[slow_arrival $driver] + 0.0004 * (abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y))}]
    set gain [expr {$start - $predicted_input}]
    set largest_gain [expr {max($largest_gain, $gain)}]
    set predicted [expr {$latest - $gain}]
    set fits [expr {$gain >= 0.05}]
    foreach other $below_offsets {
      if {abs($other - $gain) > 0.45} {
        set fits 0
      }
    }
    if {!$fits || ($best ne "" && abs($predicted - 0.2) >= abs([lindex $best 2] - 0.2))} {
      continue
    }
    set freeing {}
    if {$setup_slack - $gain < 0.1} {
      set freeing [free_setup $below_insts [expr {$gain + 0.1}] $removed_holds]
      if {$freeing eq "none"} {
        continue
      }
    }
    set best [list $candidate $gain $predicted $freeing]
  }
  if {$best eq ""} {
    puts [format "eco_fix: no net of the gated tree of %s brings %s (%.3f ns late) within bounds: setup slack below %.3f ns, largest gain %.3f ns" \
      [$gate getName] [$leaf getName] $latest $setup_slack $largest_gain]
    continue
  }
  lassign $best candidate gain predicted freeing
  dict incr added_loads $candidate
  lappend leaf_moves [$leaf getName] $from $candidate
  puts [format "eco_fix: %s, the leaf of %s, moves from %s to %s: latest port register below %.3f ns late, %.3f ns earlier by prediction, setup slack below %.3f ns" \
    [$leaf getName] $member [$from getName] [$candidate getName] $latest $gain $setup_slack]
  foreach {name slow_delay} $freeing {
    lappend removed_holds $name
    puts [format "eco_fix: hold delay cell %s (%.3f ns at slow) is taken out of the setup paths into the registers of %s" $name $slow_delay [$leaf getName]]
  }
}
if {[llength $leaf_moves]} {
  global_route -start_incremental
  foreach {name old_net new_net} $leaf_moves {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $new_net
  }
  foreach {name old_net new_net} $leaf_moves {
    remove_unloaded $old_net
  }
  set hold_inputs {}
  foreach name $removed_holds {
    set cell [$block findInst $name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    lappend ::empty_nets $output
    lappend hold_inputs $input
  }
  global_route -end_incremental
  foreach {name old_net new_net} $leaf_moves {
    foreach net [list $old_net $new_net] {
      if {$net ni $::empty_nets} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
  }
  foreach net [lsort -unique $hold_inputs] {
    if {$net ni $::empty_nets} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
  read_sdc $::env(LUBECK_SDC)
  report_port_skew $port_regs "after moving late leaves"
}
puts "eco_fix: [expr {[llength $leaf_moves] / 3}] leaf buffers moved within their gated trees"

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

# late SRAM clocks
# On the reduced layout the tree builder balanced the window banks' clock pins
# as sinks, behind chains of delay buffers, and the Y odd lower bank's clock
# pins came 0.61 ns after the mean register arrival at the slow corner, while
# its output capture registers, below their own clock gate, came 0.21 ns
# before it. The bank's clock-to-output of 7.0 ns then left the capture
# registers 0.085 ns short of setup after the tree (run reduced-skew-1) and
# 0.111 ns short after the last fixes of run reduced-fix-11; the resizer
# cannot shorten that path. The project's clock tree target puts an SRAM clock
# pin within 0.30 ns of the register mean. For an SRAM clock pin later than
# that at slow, whose buffer drives that macro alone, the buffer is connected
# to a net further up the same path: the one whose arrival brings the pin
# nearest to the mean, not more than 0.30 ns before it, on a net that then has
# at most eight loads, where the setup slack into the macro's other inputs
# exceeds the gain by 0.3 ns and the hold slack from its outputs by 0.1 ns.
# An SRAM whose late clock pins share their net with other sinks has no such
# buffer, and on the reduced layout of the second leaf level the Cr even upper
# bank came 0.61 ns after the mean and its capture registers missed setup by
# 0.525 ns. Its clock pins themselves then move up the path by the same rule.
# The net nearest the mean is not always enough: at the RTL of 069096a the
# reduced build moved the Cr upper banks onto a net 0.32 ns after the mean,
# while their capture registers' gated tree came 0.59 ns before it, and
# sign-off read setup at -0.183 ns on those registers (run signoff-reduced-5).
# A net is therefore taken only if the setup slack from the macro's outputs,
# plus the gain, reaches 0.1 ns. Where no net within 0.30 ns of the mean does
# that, the nearest net that does is taken, and failing that the one with the
# largest gain.
set mean_slow [expr {[dict get [lindex [::clock_arrival::measure clk] 2] slow] * 1e9}]
set macro_moves {}
set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set offset [expr {[slow_arrival $iterm] - $mean_slow}]
    if {$offset <= 0.30} {
      continue
    }
    set net [$iterm getNet]
    set leaf_driver [driver_of $net]
    if {$leaf_driver eq "" || ![string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
      puts [format "eco_fix: %s is %.3f ns late and not driven by a buffer" $pin_name $offset]
      continue
    }
    set macro_pins {}
    set other_loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[$load getInst] eq $inst} {
        lappend macro_pins $load
      } else {
        incr other_loads
      }
    }
    if {$other_loads} {
      # the macro's clock pins move
      set moving $macro_pins
      set start [slow_arrival $iterm]
      set from $net
    } else {
      # the buffer that drives the macro alone moves
      set moving [list [[$leaf_driver getInst] findITerm A]]
      set start [slow_arrival [lindex $moving 0]]
      set from [[lindex $moving 0] getNet]
    }
    set key "[$inst getName] [$net getName]"
    if {$key in $moved} {
      continue
    }
    lappend moved $key
    set setup_slack 1e9
    set hold_slack 1e9
    set output_setup 1e9
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial] || [[$other getMTerm] getName] in {A_CLK B_CLK}} {
        continue
      }
      if {[$other isInputSignal]} {
        set slack [get_property [sta_pin $other] slack_max]
        if {$slack ne "INF" && $slack < $setup_slack} {
          set setup_slack $slack
        }
      } elseif {[$other isOutputSignal]} {
        set slack [get_property [sta_pin $other] slack_min]
        if {$slack ne "INF" && $slack < $hold_slack} {
          set hold_slack $slack
        }
        set slack [get_property [sta_pin $other] slack_max]
        if {$slack ne "INF" && $slack < $output_setup} {
          set output_setup $slack
        }
      }
    }
    set best ""
    set best_far ""
    set best_gain ""
    set candidate $from
    while {1} {
      set driver [driver_of $candidate]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set candidate [[[$driver getInst] findITerm A] getNet]
      set upstream_driver [driver_of $candidate]
      if {$upstream_driver eq "" || [[[$upstream_driver getInst] getMaster] isBlock]} {
        break
      }
      if {[llength [$candidate getITerms]] - 1 + [llength $moving] > 8} {
        continue
      }
      set gain [expr {$start - [slow_arrival $upstream_driver]}]
      set predicted [expr {$offset - $gain}]
      if {$setup_slack - $gain < 0.3 || $hold_slack - $gain < 0.1} {
        continue
      }
      set entry [list $candidate $gain $predicted]
      if {$output_setup + $gain >= 0.1} {
        if {$predicted >= -0.30 && ($best eq "" || abs($predicted) < abs([lindex $best 2]))} {
          set best $entry
        }
        if {$best_far eq "" || abs($predicted) < abs([lindex $best_far 2])} {
          set best_far $entry
        }
      }
      if {$best_gain eq "" || $gain > [lindex $best_gain 1]} {
        set best_gain $entry
      }
    }
    if {$best eq ""} {
      set best $best_far
    }
    if {$best eq ""} {
      set best $best_gain
    }
    if {$best eq ""} {
      puts [format "eco_fix: no net up the tree brings %s (%.3f ns late) within bounds" $pin_name $offset]
      continue
    }
    lassign $best candidate gain predicted
    lappend macro_moves $moving $from $candidate
    set names [lmap pin $moving {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
    puts [format "eco_fix: %s, for %s, moves from %s to %s: %.3f ns late, %.3f ns earlier by arrival, setup slack into the macro %.3f ns, hold slack from it %.3f ns, setup slack from it %.3f ns" \
      [join $names] $pin_name [$from getName] [$candidate getName] $offset $gain $setup_slack $hold_slack $output_setup]
  }
}
if {[llength $macro_moves]} {
  global_route -start_incremental
  foreach {pins old_net new_net} $macro_moves {
    foreach pin $pins {
      $pin disconnect
      $pin connect $new_net
    }
  }
  foreach {pins old_net new_net} $macro_moves {
    remove_unloaded $old_net
  }
  global_route -end_incremental
  foreach {pins old_net new_net} $macro_moves {
    foreach net [list $old_net $new_net] {
      if {$net ni $::empty_nets} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
  }
  sta::delays_invalid
  read_sdc $::env(LUBECK_SDC)
}
puts "eco_fix: [expr {[llength $macro_moves] / 3}] SRAM clock buffers or pin groups moved up the tree"
