source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]

# The SDC is read as it is after clock tree synthesis, with port budgets
# against the built tree.
set ::clock_tree_built 1
read_sdc $::env(LUBECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::find_timing

# limits, judged at the slow corner
set max_fanout 8
set max_insertion 2.5
set max_skew 0.5
set max_macro_offset 0.30

set clocks {clk reg_clk}
set corners $::env(CORNERS)
set failures {}
if {"slow" ni $corners} {
  lappend failures "no slow corner among $corners"
}

# Antenna diodes hang on the net but are no loads of the tree, as in the
# fanout check of sign-off.
proc loads {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && ![string match sg13g2_antenna* [[[$pin instance] cell] name]]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# output pins of an instance that carry the clock, none for a sink
proc clock_outputs {instance} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc listing {items {count 3}} {
  if {[llength $items] > $count} {
    set items [linsert [lrange $items 0 [expr {$count - 1}]] end "[expr {[llength $items] - $count}] more"]
  }
  return [join $items ", "]
}

# Each arrival is the midpoint of the early and late arrival of the edge that
# triggers the pin, which takes the symmetric derates of the SDC back out. A
# path tag reads like "50432 slow ^max clk ^ (clock prop) ...", with the corner
# second and the edge at the clock source fifth.
proc arrivals {pin clock edge} {
  set mark [dict get {rise ^ fall v} $edge]
  set offset [[sta::find_clock $clock] time $edge]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> corner name source]
            && $name eq $clock && $source eq $mark} {
          dict lappend found $corner [expr {([$path arrival] - $offset) * 1e9}]
        }
      }
      $paths finish
    }
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

foreach clock $clocks {
  set port [sta::find_pin $clock]
  if {$port eq "NULL" || ![$port is_top_level_port]} {
    lappend failures "$clock is no port"
    continue
  }

  # root
  set root_net [[$port term] net]
  set roots [lmap pin [loads $root_net] { get_full_name $pin }]
  if {[llength $roots] != 1} {
    lappend failures "$clock port drives [llength $roots] cell inputs ([listing $roots])"
  }

  # tree walk
  set queue [list $root_net]
  set seen [dict create $root_net 1]
  set sinks {}
  set largest 0
  set crowded {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set pins [loads $net]
    set largest [expr {max($largest, [llength $pins])}]
    if {[llength $pins] > $max_fanout} {
      lappend crowded [list [get_full_name $net] [llength $pins]]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        lappend failures "$clock reaches output port [get_full_name $pin]"
        continue
      }
      set outputs [clock_outputs [$pin instance]]
      if {![llength $outputs]} {
        lappend sinks $pin
      }
      # the dummy loads of clock tree synthesis leave their outputs open
      foreach output $outputs {
        set next [$output net]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  if {[llength $crowded]} {
    set listed [lmap entry [lsort -integer -decreasing -index 1 $crowded] { join $entry " with " }]
    lappend failures "$clock tree nets above $max_fanout loads ([llength $crowded]): [listing $listed]"
  }

  # active edge of each register, latch and macro clock pin
  set edges {}
  foreach edge {fall rise} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set edges $pin $edge
    }
  }

  # arrivals
  set strays {}
  set unreached {}
  set registers {}
  set macros {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![dict exists $edges $pin]} {
      lappend strays $name
      continue
    }
    set times [arrivals $pin $clock [dict get $edges $pin]]
    if {[llength [dict keys $times]] != [llength $corners]} {
      lappend unreached $name
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set macros $name $times
    } else {
      dict set registers $name $times
    }
  }
  if {[llength $strays]} {
    lappend failures "$clock reaches [llength $strays] pins that are no register clock pins ([listing $strays])"
  }
  if {[llength $unreached]} {
    lappend failures "$clock has no propagated arrival at every corner on [llength $unreached] pins ([listing $unreached])"
  }
  if {![dict size $registers]} {
    lappend failures "$clock reaches no register"
    continue
  }

  # figures per corner
  foreach corner $corners {
    set register_times [lmap times [dict values $registers] { dict get $times $corner }]
    set all_times [concat $register_times [lmap times [dict values $macros] { dict get $times $corner }]]
    set mean($corner) [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set earliest($corner) [tcl::mathfunc::min {*}$register_times]
    set latest($corner) [tcl::mathfunc::max {*}$register_times]
    set skew($corner) [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
    set worst($corner) 0.0
    dict for {name times} $macros {
      set offset($name,$corner) [expr {[dict get $times $corner] - $mean($corner)}]
      if {abs($offset($name,$corner)) > abs($worst($corner))} {
        set worst($corner) $offset($name,$corner)
      }
    }
  }

  # tables
  puts ""
  puts "$clock: root [listing $roots], [llength $queue] tree nets, largest fanout $largest,\
    [dict size $registers] register and latch clock pins, [dict size $macros] SRAM clock pins"
  puts [format "%-8s %8s %8s %8s %8s %12s" corner mean min max skew "worst SRAM"]
  foreach corner $corners {
    set worst_text -
    if {[dict size $macros]} {
      set worst_text [format %+.3f $worst($corner)]
    }
    puts [format "%-8s %8.3f %8.3f %8.3f %8.3f %12s" $corner $mean($corner) \
      $earliest($corner) $latest($corner) $skew($corner) $worst_text]
  }
  if {[dict size $macros]} {
    puts ""
    puts [format "%-56s%s" "SRAM clock pin offset" [join [lmap corner $corners { format %9s $corner }] ""]]
    foreach name [lsort [dict keys $macros]] {
      puts [format "%-56s%s" $name [join [lmap corner $corners { format %+9.3f $offset($name,$corner) }] ""]]
    }
  }

  # judgement at the slow corner
  if {"slow" ni $corners} {
    continue
  }
  if {$mean(slow) > $max_insertion} {
    lappend failures [format "%s insertion delay %.3f ns above %.1f ns" $clock $mean(slow) $max_insertion]
  }
  if {$skew(slow) > $max_skew} {
    lappend failures [format "%s skew %.3f ns above %.1f ns" $clock $skew(slow) $max_skew]
  }
  set distant {}
  foreach name [dict keys $macros] {
    if {abs($offset($name,slow)) > $max_macro_offset} {
      lappend distant [list $name $offset($name,slow) [expr {abs($offset($name,slow))}]]
    }
  }
  if {[llength $distant]} {
    set listed [lmap entry [lsort -real -decreasing -index 2 $distant] { format "%s %+.3f" {*}[lrange $entry 0 1] }]
    lappend failures "$clock SRAM clock pins more than $max_macro_offset ns from the register mean\
      ([llength $distant]): [listing $listed]"
  }
}

puts ""
if {[llength $failures]} {
  puts "CLOCK TREE FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCK TREE PASS"
