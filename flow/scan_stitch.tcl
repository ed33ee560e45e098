# scan chains
# Eight chains are stitched by location once global placement has spread the
# flops, or in the order of a file that names them (SCAN_ORDER_FILE). Chains start on the reg_clk flops and move to clk through a lockup
# latch, so a chain crosses the two clocks at most once.

set block [ord::get_db_block]
set chains 8

# The port, or the port behind buffers, inverters and clock gates, that clocks the net.
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && $name in {A CLK} && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return ""
}

# The net that a port drives, past the port buffer if there is one.
proc port_load_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# flops by clock and place
set register_flops {}
set core_flops {}
set reset_nets {}
foreach port {rst_n reg_rst_n} {
  lappend reset_nets [port_load_net $port] [[$block findBTerm $port] getNet]
}
set core [$block getCoreArea]
set strip_width [expr {[$core dx] / double($chains)}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set strip [expr {int(($x - [$core xMin]) / $strip_width)}]
  set height [expr {$strip % 2 ? -$y : $y}]
  set synchronizer [expr {[pin_net $inst D] in $reset_nets || [pin_net $inst RESET_B] in $reset_nets}]
  set clock [clock_source [pin_net $inst CLK]]
  set entry [list $strip $height [$inst getName] $inst $synchronizer $clock]
  switch $clock {
    reg_clk { lappend register_flops $entry }
    clk { lappend core_flops $entry }
    default { utl::error FLW 911 "no clock port found for [$inst getName]" }
  }
}
if {[info exists ::env(SCAN_ORDER_FILE)]} {
  # Another outline of the same netlist keeps the base's chains: the flops in
  # the order that scripts/scan_order.py read from the base's placement, so
  # that every scan input comes from the same cell as in the base.
  set by_name [dict create]
  foreach entry [concat $register_flops $core_flops] {
    dict set by_name [lindex $entry 2] $entry
  }
  set order {}
  set file [open $::env(SCAN_ORDER_FILE)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^chain [0-9]+: (.*)$} $line -> names]} {
      continue
    }
    foreach name [split $names " "] {
      if {![dict exists $by_name $name]} {
        utl::error FLW 912 "$name of $::env(SCAN_ORDER_FILE) is no scan flop of this design, or is listed twice"
      }
      lappend order [dict get $by_name $name]
      dict unset by_name $name
    }
  }
  close $file
  if {[dict size $by_name]} {
    utl::error FLW 913 "[dict size $by_name] scan flops are missing from $::env(SCAN_ORDER_FILE)"
  }
  puts "scan chains in the order of $::env(SCAN_ORDER_FILE)"
} else {
  set order [concat \
    [lsort -integer -index 0 [lsort -real -index 1 $register_flops]] \
    [lsort -integer -index 0 [lsort -real -index 1 $core_flops]]]
}
set total [llength $order]

# stitching
set scan_enable [port_load_net scan_en]
set tie_high ""
set lockups 0
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]

  # A chain never ends on a reset synchronizer flop, because the scan output
  # buffer would then load its first stage.
  set tail [lindex [lsearch -all -exact -index 4 $members 0] end]
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

  set source [port_load_net scan_in\[$chain\]]
  lassign [[lindex $members 0 3] getLocation] x y
  set buffer [new_inst sg13g2_buf_4 scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect $source
  set source [new_net scan_in_net_$chain]
  [$buffer findITerm X] connect $source

  set previous_clock [lindex $members 0 5]
  foreach member $members {
    set flop [lindex $member 3]
    set clock [lindex $member 5]
    if {$clock ne $previous_clock} {
      # The lockup latch holds the last bit of one clock for half a cycle of
      # that clock, which covers the skew to the flops of the other.
      lassign [$flop getLocation] x y
      if {$tie_high eq ""} {
        set tie_high [new_net scan_lockup_tie]
        [[new_inst sg13g2_tiehi scan_lockup_tie_cell $x $y] findITerm L_HI] connect $tie_high
      }
      incr lockups
      set latch [new_inst sg13g2_dllrq_1 scan_lockup_$lockups $x $y]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [port_load_net $previous_clock]
      [$latch findITerm RESET_B] connect $tie_high
      set source [new_net scan_lockup_net_$lockups]
      [$latch findITerm Q] connect $source
    }
    [$flop findITerm SCD] connect $source
    [$flop findITerm SCE] connect $scan_enable
    set source [pin_net $flop Q]
    set previous_clock $clock
  }

  # The RTL ties each scan output low. The tie is dropped and a buffer from
  # the chain's last flop drives the port instead.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  lassign [[lindex $members end 3] getLocation] x y
  set buffer [new_inst sg13g2_buf_4 scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net

  puts "scan chain $chain: [llength $members] flops"
  set first [expr {$last + 1}]
}

# supplies of the new cells
global_connect
