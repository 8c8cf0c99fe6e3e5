source $::env(PROJECT_ROOT)/flow/acp/func.sdc

# The flow leaves scan enable and test mode free, because repair skips a net held by case
# analysis, and these two reach every scan flop and clock gate. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The functional SDC drops the hold checks from scan_in, rst_n and presetn, which the shift mode
# times against the mean clk (pclk for scan_in[19] and presetn) arrival. The flow keeps those min
# checks, so that shift hold on the scan inputs and removal at both reset synchronizers are
# repaired with the rest (top route 6 missed them by 117 and 43 ps at SS; route 7, which kept
# them for rst_n alone, missed presetn's removal by 41 ps); setup stays to the functional bounds.
unset_path_exceptions -hold -from [get_ports {scan_in[*] rst_n presetn}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] rst_n}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19] presetn}]
