source $::env(PROJECT_ROOT)/flow/common/timing.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(SLICE_BUILD)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $build/4_place.odb
read_sdc $::env(PROJECT_ROOT)/flow/acp_slice/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# trial global route, for congestion and wire-based timing only
source $::env(PLATFORM_DIR)/fastroute.tcl
# The clock is still one net of 5,000 sinks until the tree is built; it is left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $build/reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_paths_by_module $build/reports/4_congestion_modules.rpt 2000
