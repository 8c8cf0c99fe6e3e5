# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship a typical view only, so their arcs take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# test inputs
# Scan shift is off in functional use, so every scan mux selects its functional data.
set_case_analysis 0 [get_ports scan_en]
# Clock gates are enabled by their own logic outside test.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Functional ports have a register on each side of the boundary, so the outside takes half a period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 625

# reset, registered in the top
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# events
set_input_delay {*}$outside -max $half_period [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max $half_period [get_ports evt_credit]
set_output_delay {*}$outside -min 0 [get_ports evt_credit]

# completions
set_output_delay {*}$outside -max $half_period [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max $half_period [get_ports cpl_credit]
set_input_delay {*}$outside -min 0 [get_ports cpl_credit]

# credit updates
set_output_delay {*}$outside -max $half_period [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {crd_valid crd_data[*]}]
set_input_delay {*}$outside -max $half_period [get_ports crd_credit]
set_input_delay {*}$outside -min 0 [get_ports crd_credit]

# context commands
set_input_delay {*}$outside -max $half_period [get_ports {reg_req_valid reg_req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req_valid reg_req_data[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {reg_req_credit reg_rsp_valid reg_rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_req_credit reg_rsp_valid reg_rsp_data[*]}]

# memory BIST
set_input_delay {*}$outside -max $half_period [get_ports {mbist_active mbist_read mbist_write mbist_address[*] mbist_value mbist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_active mbist_read mbist_write mbist_address[*] mbist_value mbist_clear}]
set_output_delay {*}$outside -max $half_period [get_ports {mbist_fail[*] mbist_idle}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_fail[*] mbist_idle}]

# scan data, at the tester's 4 ns as in shift
set tester 4000
set_input_delay {*}$outside -max $tester [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $tester [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# Chains shift only with scan_en at 1, which this mode never sets, so nothing launched on scan_in is captured.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out follows the last flop of each chain and is read only by the tester in shift.
set_false_path -to [get_ports {scan_out[*]}]
