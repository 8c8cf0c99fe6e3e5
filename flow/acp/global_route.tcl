source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The stock stage routes again after each repair without -allow_congestion, and stops there
# on the overflow that the bands over the slices leave (see backend.mk). The top routes once,
# with the clock tree's repair, and detailed routing decides.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
