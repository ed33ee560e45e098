# corner parasitics
# Sign-off extracts the layout once with the kit's rules and reads it at
# 1.12 times the capacitance at the slow corner and 0.88 times at the fast
# one. The ECO reads the same, and scales the wire estimates of the nets that
# it changes alike.
set ::cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set layer_rc {}
set wire_rc {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    lappend layer_rc $layer $res $cap
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
    lappend wire_rc $kind $res $cap
  }
}
close $rc_file
foreach corner $::env(CORNERS) {
  set scale [dict get $::cap_scale $corner]
  foreach {layer res cap} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
  }
  foreach {kind res cap} $wire_rc {
    set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
  }
}

proc read_corner_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    set input [open $spef]
    set output [open $scaled w]
    set scale [dict get $::cap_scale $corner]
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $scaled
  }
}

proc report_corners {title} {
  puts "eco: $title"
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s setup %.3f ns, hold %.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
# port registers
proc port_registers {} {
  set skipped {clk reg_clk rst_n reg_rst_n scan_en scan_mode}
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skipped || $net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
          if {[string match sg13g2_sdf* [$master getName]]} {
            dict set found [string map {\\ {}} [$inst getName]] [$inst getName]
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal])
              && $next ne "NULL" && ![$next isSpecial] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

proc port_offsets {registers corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set full [string map {\\ {}} [get_full_name $pin]]
    set inst_name [string range $full 0 [expr {[string last / $full] - 1}]]
    if {[dict exists $registers $inst_name] && [dict exists $corners $corner]} {
      dict set offsets $inst_name [expr {([dict get $corners $corner] - $mean) * 1e9}]
    }
  }
  return $offsets
}

proc report_port_skew {registers title} {
  foreach corner $::env(CORNERS) {
    set offsets [port_offsets $registers $corner]
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {name offset} $offsets {
      if {abs($offset) > 0.5} {
        incr over
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "eco: %s port skew %s %+.3f ns at %s, %d of %d port registers beyond 0.5 ns" \
      $title $corner $worst $worst_name $over [dict size $offsets]]
  }
}
