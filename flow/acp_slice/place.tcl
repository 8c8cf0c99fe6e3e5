source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/timing.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $build/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/flow/acp_slice/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# global placement
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# scan chains, four on scan_in[3:0], stitched by location
stitch_scan_chains 4

# port buffers and electrical repair
# Case analysis holds scan_en and test_mode at 0, which hides their nets
# from repair. They are freed here so that the shift nets are buffered too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
global_connect
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing at SS, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_paths_by_module $reports/4_place_modules.rpt 2000

write_db $build/4_place.odb
write_def $build/4_place.def
