source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

proc extracted_timing {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# before
extracted_timing $::env(PROJECT_ROOT)/flow/acp_slice/shift.sdc
report_worst_slack -min
report_check_types -max_slew -violators > $reports/eco_before_electrical.rpt
set before [cell_places]

# The routed slice is edited in place: fill goes, new cells are legalized beside their
# neighbours, and the signal nets are routed again. Repairs read the extracted
# parasitics.
remove_fillers
global_route -start_incremental

# Slews over the cells' limit were found on the extracted nets, where the flow's estimates
# had seen none.
repair_design -slew_margin 20

# Shift hold on the scan inputs: the flow's SDC takes scan_in as a false path, so these are
# repaired here under the shift constraints.
repair_timing -hold -hold_margin 10 -skip_pin_swap

# New cells keep a site free on each side, so that the pins beside them keep an access point
# for the router (DRT-1231 otherwise).
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
check_placement -verbose
# The grid of the second run leaves the pin edge congested, and the routing stage's own markers
# sit there; the router, not the global router, decides.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# nets that need routing again
# Rerouting only the nets near edits and markers crashed the router on run 2 (a broken
# connectivity check on a net beside them, then a segmentation fault), so every signal net
# loses its wires and the router starts again from the global routes.
set block [ord::get_db_block]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend signal_nets $net }
}
unroute $signal_nets
puts "eco: all [llength $signal_nets] signal nets routed again"

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# after, in both modes
extracted_timing $::env(PROJECT_ROOT)/flow/acp_slice/shift.sdc
report_worst_slack -min
extracted_timing $::env(PROJECT_ROOT)/flow/acp_slice/flow.sdc
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $reports/eco_after_electrical.rpt

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
