# Global routing of the placed design alone, to judge a floorplan or placement
# change in a minute instead of going through the clock tree first.
read_db $::env(PROBE_ODB)
source [file dirname [info script]]/fastroute.tcl
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt
