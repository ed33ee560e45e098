# Router's check of the finished layout
#
# The detailed routes of the flow end with 0 violations in their logs, yet
# the router's own check (drt::check_drc), which sign-off also runs, found a
# Metal2 shape under the minimum area at an xor2's output pin on the reduced
# outline, on every database from the route stage's to the final one (run
# build-diodes-2). This stage checks the finished layout over the whole die,
# takes the wires off each net that a marker names, routes those nets again
# from an incremental global route, and checks once more. A layout with no
# marker is passed on as it is, file for file.

set source $::env(RESULTS_DIR)/$::env(ROUTE_CHECK_SOURCE)
set result $::env(RESULTS_DIR)/$::env(ROUTE_CHECK_RESULT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHECK_SOURCE).odb $::env(ROUTE_CHECK_SOURCE).sdc
set block [ord::get_db_block]

# the nets that the check's markers name, read from its report
proc marked_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

proc check_routes {name} {
  set report $::env(REPORTS_DIR)/5_8_route_check_$name.rpt
  drt::check_drc -output_file $report -marker_name route_check_$name
  set count [[[ord::get_db_block] findMarkerCategory route_check_$name] getMarkerCount]
  puts "route check ($name): $count markers"
  return [list $count $report]
}

lassign [check_routes before] count report
if {!$count} {
  foreach suffix {odb sdc} {
    file copy -force $source.$suffix $result.$suffix
  }
  puts "route check: no marker, the layout is passed on as it is"
  exit
}

set nets [marked_nets $report]
if {![llength $nets]} {
  utl::error FLW 960 "route check: $count markers, but no net named in $report"
}
puts "route check: routing again [llength $nets] nets: $nets"
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
global_route -congestion_iterations 30
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "route check: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_route_check_drc.rpt -droute_end_iter 64 -verbose 1

lassign [check_routes after] count report
if {$count} {
  puts "route check: $count markers are left (see $report)"
}
foreach category {route_check_before route_check_after} {
  set found [$block findMarkerCategory $category]
  if {$found ne "NULL"} {
    odb::dbMarkerCategory_destroy $found
  }
}
orfs_write_db $result.odb
orfs_write_sdc $result.sdc
