set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set sdc $views/lubeck_ibc_$mode.sdc

# nothing read from outside the hand-off
set file [open $sdc]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|load|package|read_\w+)\s} $line]} {
    puts "Error: views: lubeck_ibc_$mode.sdc reads another file: $line"
    exit 1
  }
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_input_delay set_output_delay set_load} {
  if {![regexp -line "^$command " $text]} {
    puts "Error: views: lubeck_ibc_$mode.sdc has no $command"
    exit 1
  }
}

# kit cells and the hand-off netlist only
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/lubeck_ibc.v
link_design lubeck_ibc

puts "views: reading lubeck_ibc_$mode.sdc alone"
if {[catch {read_sdc $sdc} error]} {
  puts "Error: views: $error"
  exit 1
}
check_setup -verbose

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk reg_clk}} {
  puts "Error: views: lubeck_ibc_$mode.sdc defines the clocks {$clocks}"
  exit 1
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
puts "views: lubeck_ibc_$mode.sdc reads alone, clocks $clocks, $delays port delays"
