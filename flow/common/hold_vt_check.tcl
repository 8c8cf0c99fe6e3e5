# Times the hold ECO's written database again, in a process of its own (flow/common/hold_vt.tcl
# runs it). In the ECO's own session, after a few hundred swaps and reverts, report_worst_slack
# read setup at -837 ps on top route 7's database, where this fresh reading of the same written
# database and its SPEF read -0.51 ps, as before the swaps; the stage's figures come from here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_hold.odb 5_hold.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_hold_extracted.spef
}
set reports $::env(HOLD_VT_REPORTS)
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -format end > $reports/hold_vt_after.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/hold_vt_after_setup.rpt
report_check_types -max_slew -violators > $reports/hold_vt_after_electrical.rpt
