source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may skew the clk and reg_clk ports by up to 100 ps, and the chains
# cross between the two clocks through lockup latches.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks reg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test mode
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Scan test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# scan ports
set shift_clock [at_mean_arrival clk]
set tester_budget [expr {0.4 * 40.0}]

set_input_delay {*}$shift_clock -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]

# functional ports on the tester
set functional_inputs [get_ports -filter "direction == input" {cmd_* res_* fill_* fillreq_* pic_* ilf_* pt_in_*}]
set functional_outputs [get_ports -filter "direction == output" {cmd_* res_* fill_* fillreq_* pic_* ilf_* pt_out_*}]

set_input_delay {*}$shift_clock -max $tester_budget $functional_inputs
set_input_delay {*}$shift_clock -min 0.0 $functional_inputs
set_output_delay {*}$shift_clock -max $tester_budget $functional_outputs
set_output_delay {*}$shift_clock -min 0.0 $functional_outputs

set register_clock [at_mean_arrival reg_clk]

set_input_delay {*}$register_clock -max $tester_budget [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$register_clock -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$register_clock -max $tester_budget [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$register_clock -min 0.0 [get_ports -filter "direction == output" s_axi_*]
