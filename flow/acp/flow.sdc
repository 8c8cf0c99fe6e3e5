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

# Hold at the fast corner in sign-off's frame. Sign-off times one corner at a time, and each
# port's reference register is the one nearest that corner's mean arrival; with both corners
# loaded, at_mean_arrival takes the register nearest both means, which can stand apart from the
# fast mean (after top route 10's tree: 0.45 ps before it for clk, 3.1 ps after it for pclk).
# Each min port delay is shifted by that offset, so that the flow's fast-corner hold checks at
# ports start and end where sign-off's do; the slow corner's hold checks at ports take the same
# shift. The offset is 0 before the clock tree and with one corner loaded. The register is
# chosen on the parasitics loaded when this file is read: read it after them.
proc fast_mean_offset {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2} { return 0.0 }
  if {![dict exists $means fast]} { error "fast_mean_offset: no corner named fast among [dict keys $means]" }
  set reference [lindex [at_mean_arrival $clock] end]
  set rising [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  set offset [sta::time_sta_ui [expr {[dict get $rising $name fast] - [dict get $means fast]}]]
  puts "fast_mean_offset: $name reference [sta::get_full_name $reference], [format %.2f $offset] after the fast corner's mean"
  return $offset
}

#
# ::port_hold_margin (ps, 0 unless set) moves the min delays of the inputs further, so that a
# repair takes paths from input ports with that much more hold margin than the rest
# (flow/acp/global_route.tcl sets it for its repairs).
set extra [expr {[info exists ::port_hold_margin] ? $::port_hold_margin : 0}]
set offset [fast_mean_offset clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min [expr {-$offset - $extra}] [get_ports {evt_valid evt_data[*] cpl_ready crd_ready}]
set_input_delay {*}$outside -min [expr {-$offset - $extra}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] rst_n}]
set_output_delay {*}$outside -min $offset [get_ports {evt_ready cpl_valid cpl_data[*] crd_valid crd_data[*]}]
set offset [fast_mean_offset pclk]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -min [expr {-$offset - $extra}] [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[19] presetn}]
set_output_delay {*}$outside -min $offset [get_ports {apb_rdata[*] apb_ready apb_slverr}]
