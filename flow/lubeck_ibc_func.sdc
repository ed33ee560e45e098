source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name reg_clk -period 16.94 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may skew the clk and reg_clk ports by up to 100 ps, so paths between
# the two clocks carry that on top of the ordinary uncertainty.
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
# The chains never shift in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Scan test mode, which bypasses the reset synchronizers, is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# core interfaces on clk
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 3.4 [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" cmd_*]
set_output_delay {*}$core_clock -max 3.4 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" cmd_*]

set_input_delay {*}$core_clock -max 3.8 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core_clock -max 3.8 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" res_*]

set_input_delay {*}$core_clock -max 4.6 [get_ports {fill_valid fill_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$core_clock -max 4.6 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fill_ready]

set_input_delay {*}$core_clock -max 4.2 [get_ports -filter "direction == input" fillreq_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" fillreq_*]
set_output_delay {*}$core_clock -max 4.2 [get_ports -filter "direction == output" fillreq_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" fillreq_*]

set_input_delay {*}$core_clock -max 4.2 [get_ports -filter "direction == input" pic_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" pic_*]
set_output_delay {*}$core_clock -max 4.2 [get_ports -filter "direction == output" pic_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" pic_*]

set_input_delay {*}$core_clock -max 3.4 [get_ports -filter "direction == input" ilf_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" ilf_*]
set_output_delay {*}$core_clock -max 3.4 [get_ports -filter "direction == output" ilf_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" ilf_*]

set_input_delay {*}$core_clock -max 4.2 [get_ports pt_in_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$core_clock -max 4.2 [get_ports pt_out_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports pt_out_*]

# The scan ports carry no traffic in functional operation. They get half the
# core period so that the stitched chains leave no unconstrained endpoint.
set_input_delay {*}$core_clock -max 4.2 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4.2 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# register port on reg_clk
set register_clock [at_mean_arrival reg_clk]
set register_budget [expr {0.4 * 16.94}]

set_input_delay {*}$register_clock -max $register_budget [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$register_clock -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$register_clock -max $register_budget [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$register_clock -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# resets
# rst_n and reg_rst_n are asynchronous and reach only the first stages of the
# two-flop synchronizers. The zero input delay only gives the path a start, so
# that the bound below applies; the bound keeps the wire to those flops short.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No clock launches the resets, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
