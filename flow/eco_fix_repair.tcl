# Repairs of the last-fix stage (flow/eco_fix.tcl) in the passes after the
# clock pass: slew and capacitance, hold, and the hold margin behind the cells
# added here. Sourced at the top level of that session, whose variables and
# procedures it uses.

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

# slow stages on setup misses
# The setup repair below only resizes cells (flow/eco_fix.tcl). On the base
# layout of 9b5cdb9 it left seven far-buffer endpoints at -0.32 ns, each
# behind a gate without a larger size (a nand3_1 into u_far.write_address[3]
# with 0.172 pF of wire, 2.31 ns of slew and 1.85 ns of delay; run
# make-signoff-7). On the worst path to each endpoint below the setup margin,
# a load pin whose slew passes 1.0 ns has its net buffered beside the driver,
# as the pins near their limits are. The third pass, which runs only on a
# miss, takes load pins from 0.6 ns, about the slew limit at slow: on the
# reduced layout of fc321fa a mux2_2 drove 273 fF of wire from a far-buffer
# output at 0.87 ns of slew, its endpoint 0.003 ns short, and the resizer
# had no larger mux (run build-order-1).
set slow_slew [expr {$::env(ECO_FIX_PASS) eq "third" ? 0.6 : 1.0}]
set slow_stages 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slow_slew} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[lsearch -exact $over_limit $pin_name] < 0} {
      lappend over_limit $pin_name
      incr slow_stages
      puts [format "eco_fix: %s on a setup path (slack %.3f ns) has %.2f ns of slew" $pin_name \
        [get_property $path_end slack] [get_property $pin slew_max]]
    }
  }
}
puts "eco_fix: $slow_stages slow stages on setup paths"

set handled [dict create]
set electrical_buffers 0
set port_buffers {}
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
  } elseif {[llength [$net getBTerms]] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    # An output port's buffer whose wire to the pin is over its limit
    # becomes a buf_8: insert_buffer takes no port as a load (RSZ-3015), and
    # on the reduced layout ten buffers to the ilf_data pins drove up to
    # 0.356 pF against 0.30 pF (run reduced-fix-12).
    set driver_name [[$driver getInst] getName]
    dict set handled [get_full_name [sta_pin $driver]] 1
    if {[[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"} {
      lappend port_buffers $driver_name
      puts "eco_fix: $pin_name near or over its limit on [$net getName], a port's net: $driver_name becomes a buf_8"
    }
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

# The buffers for slew and capacitance lengthen the paths through them: on
# the reduced layout, setup at slow went from +0.060 ns after the repair
# above to -0.048 ns once they were in (run reduced-fix-12). Setup is
# repaired once more, before hold, by resizing only (flow/eco_fix.tcl).
repair_timing -setup -setup_margin 0.05 {*}$::setup_moves -verbose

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

# Output port buffers are resized last. A repair_timing after a replace_cell
# with no insert_buffer between them stopped with EST-0104 (inconsistent
# parasitics state) in the second repair pass of run reduced-fix-14.
foreach name $port_buffers {
  replace_cell $name sg13g2_buf_8
}
puts "eco_fix: [llength $port_buffers] output port buffers made buf_8"
