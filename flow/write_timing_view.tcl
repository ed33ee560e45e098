set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Only this corner's Liberty is read, because with both corners in one session
# the fast model gets the slow corner's delays.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/lubeck_ibc.spef

# constraints
# The driving cell of the SDC would count into every arc of the model, and the
# top times its own drivers, so set_driving_cell is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/flow/lubeck_ibc_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name lubeck_ibc_$corner -cell_name lubeck_ibc $views/lubeck_ibc_$corner.lib
