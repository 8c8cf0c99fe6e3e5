source $::env(PROJECT_ROOT)/flow/common/timing.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(TOP_BUILD)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $build/views/acp_slice_slow.lib
read_db $build/4_place.odb
read_sdc $::env(PROJECT_ROOT)/flow/acp/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
write_def $build/4_place.def

# trial global route, for congestion and wire-based timing only
source $::env(PLATFORM_DIR)/fastroute.tcl
# The clocks are still single nets until their trees are built; they are left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $build/reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_paths_by_module $build/reports/4_congestion_modules.rpt 5000

# buses over the slices
# The event bus crosses the west slices and the completion and credit buses the east ones, on
# M6 with no repeater possible inside a slice. The worst path of each, with the slew at the far
# end of the bus wire, against the port budgets of the SDC.
report_checks -from [get_ports {evt_valid evt_data*}] -path_delay max -fields {slew cap} -digits 1
report_checks -to [get_ports {cpl_valid cpl_data*}] -path_delay max -fields {slew cap} -digits 1
report_checks -to [get_ports {crd_valid crd_data*}] -path_delay max -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance
