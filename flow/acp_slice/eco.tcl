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
# neighbours, and only nets near an edit lose their wires. Repairs read the extracted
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

# nets that need routing again
# New or moved cells can take the access points of pins beside them (DRT-1231), so the nets
# of cells within 2 um of an edit are routed again as well.
set block [ord::get_db_block]
set ::bin [ord::microns_to_dbu 2.0]
set ::bins [dict create]
set edited {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend ::bins "[expr {$x / $::bin}],[expr {$y / $::bin}]" $inst
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    lappend edited $inst
  }
}
set ::touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set ::touched [$net getName] $net
  }
}
proc touch_near {x y} {
  set bx [expr {$x / $::bin}]
  set by [expr {$y / $::bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $::bins $key]} continue
      foreach neighbour [dict get $::bins $key] {
        touch_nets $neighbour
      }
    }
  }
}
foreach inst $edited {
  touch_near {*}[$inst getLocation]
}

# Markers left by the routing stage are routed again with the nets of every cell near them.
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match net:* $source]} continue
      set net [$block findNet $source]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched $source $net
      }
    }
  } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\)} $line -> x y]} {
    incr markers
    touch_near [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}
close $drc
puts "eco: $markers routing markers from the routing stage"
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict values $::touched]
puts "eco: [llength $edited] cells edited, [dict size $::touched] nets to route again"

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
