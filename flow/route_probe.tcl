# Global routing alone, with the flow's layer adjustments, to judge a
# floorplan or placement change without the later stages.
read_db $::env(PROBE_ODB)
source [file dirname [info script]]/fastroute.tcl
source [file dirname [info script]]/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt
