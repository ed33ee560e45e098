# The flow reads a copy of this file from its results folder, so the
# functional constraints are found from the project root.
source [file join $::env(PROJECT_DIR) flow lubeck_ibc_func.sdc]

# scan enable
# The flow leaves scan_en free, so that repair_design builds its buffer tree
# and the shift paths get hold repair. Sign-off holds it in each mode by case
# analysis. It changes only between shift and capture at the tester's 25 MHz,
# so it must settle within one shift period less the tester's own 16 ns.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 4.2 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_max_delay 24.0 -from [get_ports scan_en]
