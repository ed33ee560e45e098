source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(LUBECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary
puts "cells [llength [get_cells *]]"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
