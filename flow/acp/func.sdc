create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan enable stays low in functional use
set_case_analysis 0 [get_ports scan_en]
# test mode stays low in functional use, so every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# events
set outside [at_mean_arrival clk]
set ports [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 560 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 560 [get_ports evt_ready]
set_output_delay {*}$outside -min 0 [get_ports evt_ready]

# completions
set ports [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max 680 $ports
set_output_delay {*}$outside -min 0 $ports
set_input_delay {*}$outside -max 680 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]

# credits
set ports [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$outside -max 625 $ports
set_output_delay {*}$outside -min 0 $ports
set_input_delay {*}$outside -max 625 [get_ports crd_ready]
set_input_delay {*}$outside -min 0 [get_ports crd_ready]

# apb
set outside [at_mean_arrival pclk]
set ports [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$outside -max 4000 $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -max 4000 $ports
set_output_delay {*}$outside -min 0 $ports

# resets
# rst_n is asserted asynchronously and reaches only its two-stage synchronizer, so it is bounded to a clk period and has no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# rst_n only reaches the asynchronous pins of its synchronizer
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and reaches only its two-stage synchronizer, so it is bounded like rst_n
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]
# presetn only reaches the asynchronous pins of its synchronizer
set_false_path -hold -from [get_ports presetn]

# scan ports
# scan_in carries nothing while scan_en is low, so it is bounded like an asynchronous input
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in[*]]
# scan_in has no hold requirement outside shift
set_false_path -hold -from [get_ports scan_in[*]]
# scan_out carries nothing the tester reads outside shift, so it is bounded the same way
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out[*]]
# scan_out has no hold requirement outside shift
set_false_path -hold -to [get_ports scan_out[*]]

# clk and pclk crossings
# the request level passes a two-stage synchronizer and the operands are held while it is up, so the path is bounded to a clk period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk paths end on a synchronizer first stage or on data held behind one, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# acknowledge, busy and clk-ready levels and the held result cross the same way back, bounded to a clk period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk paths end on a synchronizer first stage or on data held behind one, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
