set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# Only this corner's Liberty is read, because with both corners in one session
# the fast model gets the slow corner's delays.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/lubeck_ibc_$corner.spef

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

# supply pins
# write_timing_model lists VDD and VSS as signal inputs. They are written as
# the cell's power and ground pins, so that the chip's tools do not take them
# for ports to drive.
set model $views/lubeck_ibc_$corner.lib
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts
regsub {(\n(\s*)nom_voltage[^\n]*)} $text "\\1\n\\2voltage_map (VDD, $volts);\n\\2voltage_map (VSS, 0.0);" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  if {![regsub "\n(\\s*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
      "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}" text]} {
    utl::error FLW 920 "$net is not a pin of the timing model"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
