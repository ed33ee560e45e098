source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# constraints
# The committed SDC is read afresh, so that a pattern that matches nothing
# shows up as a warning here rather than in a copy written by the flow.
with_output_to_variable sdc_log { read_sdc $::env(LUBECK_SDC) }
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA} $line]} {
    lappend failures "constraint: $line"
  }
}

# endpoints and clocks
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
puts $setup_log
foreach {pattern what} {
  {There are (\d+) unconstrained endpoints} "unconstrained endpoints"
  {There are (\d+) unclocked register} "unclocked registers"
  {There are (\d+) register/latch pins with multiple clocks} "registers with several clocks"
  {There are (\d+) combinational loops} "combinational loops"
} {
  if {[regexp $pattern $setup_log -> count] && $count > 0} {
    lappend failures "timing: $count $what"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getOrient] ni {R0 MX}} {
    lappend failures "macro: $name in orientation [$macro getOrient]"
  }
  if {![$macro isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "supply: [expr {$unconnected - 5}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid is broken ($message)"
  }
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] placement checks failed"
  exit 1
}
puts "placement checks passed: constraints, endpoints, [llength $macros] macros, supplies"
