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
      }
    }
    set best ""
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
      if {$predicted < -0.30 || $setup_slack - $gain < 0.3 || $hold_slack - $gain < 0.1} {
        continue
      }
      if {$best eq "" || abs($predicted) < abs([lindex $best 2])} {
        set best [list $candidate $gain $predicted]
      }
    }
    if {$best eq ""} {
      puts [format "eco_fix: no net up the tree brings %s (%.3f ns late) within bounds" $pin_name $offset]
      continue
    }
    lassign $best candidate gain predicted
    lappend macro_moves $moving $from $candidate
    set names [lmap pin $moving {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
    puts [format "eco_fix: %s, for %s, moves from %s to %s: %.3f ns late, %.3f ns earlier by arrival, setup slack into the macro %.3f ns, hold slack from it %.3f ns" \
      [join $names] $pin_name [$from getName] [$candidate getName] $offset $gain $setup_slack $hold_slack]
  }
}
# The delay buffers that drive nothing once the moved buffers have left
# their nets are taken out, up to the first net that still has a load; their
# empty nets are deleted once the layout is routed.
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
