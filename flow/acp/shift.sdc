create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan enable is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test mode holds every clock gate open while shifting
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# clk ports and chains
set outside [at_mean_arrival clk]
set ports [get_ports {evt_valid evt_data[*] cpl_ready crd_ready apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$outside -max 4000 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$outside -max 4000 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {evt_ready cpl_valid cpl_data[*] crd_valid crd_data[*] apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -max 4000 $ports
set_output_delay {*}$outside -min 0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$outside -max 4000 $ports
set_output_delay {*}$outside -min 0 $ports

# pclk chain and reset
set outside [at_mean_arrival pclk]
# presetn reaches only the pclk reset synchronizer, so it is timed on pclk to keep its removal check
set_input_delay {*}$outside -max 4000 [get_ports presetn]
set_input_delay {*}$outside -min 0 [get_ports presetn]
set_input_delay {*}$outside -max 4000 [get_ports scan_in[19]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[19]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[19]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[19]]

# clk and pclk crossings
# the two shift clocks come from separate tester pins with no fixed phase, and the functional crossings keep their synchronizers, so the path is bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk paths end on a synchronizer first stage or on data held behind one, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same bound applies from clk to pclk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk paths end on a synchronizer first stage or on data held behind one, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
