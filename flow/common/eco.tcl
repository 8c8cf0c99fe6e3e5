# ECO on a routed database, for the misses that only extracted timing shows. The level's flow
# SDC comes from ECO_FLOW_SDC, its shift SDC (optional) from ECO_SHIFT_SDC, and reports go to
# ECO_REPORTS. A second round starts from the first one's database: ECO_INPUT names it (5_route
# by default), ECO_MARKERS the router's report of the stage before (5_route_drc.rpt), and
# ECO_PREFIX the names of the cells and nets that it adds (eco).
source $::env(SCRIPTS_DIR)/load.tcl
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set eco_input [eco_setting ECO_INPUT 5_route]
set eco_markers [eco_setting ECO_MARKERS $::env(REPORTS_DIR)/5_route_drc.rpt]
set eco_prefix [eco_setting ECO_PREFIX eco]
load_design $eco_input.odb $eco_input.sdc
set reports $::env(ECO_REPORTS)
file mkdir $reports

source $::env(PROJECT_ROOT)/flow/common/extracted.tcl

# each cell's place and master, to find what the repairs added or changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# markers that the routing stage left, from its DRC report; a missing report stops the stage
# the signal nets that the routing stage's markers name
proc marker_nets {} {
  set file [open $::eco_markers]
  set text [read $file]
  close $file
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} { lappend names $name }
  }
  return [lsort -unique $names]
}

# as the box of each marker in um
proc route_markers {} {
  set report $::eco_markers
  if {![file exists $report]} {
    error "eco: no routing report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set boxes [regexp -all -inline -line \
    {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
  set markers {}
  foreach {all x1 y1 x2 y2} $boxes {
    lappend markers [list $x1 $y1 $x2 $y2]
  }
  if {[llength $markers] != $count} {
    error "eco: $count markers in $report, [llength $markers] boxes read"
  }
  return $markers
}

# before
set before [cell_places]

# The routed database is edited in place: fill goes, new cells are legalized beside their
# neighbours, and the nets that need it are routed again (ECO_REROUTE below). Repairs read the
# extracted parasitics. The functional repairs come before the hold repair: after it, inside an
# incremental global route, repair_design stopped (RSZ-0074, a net whose route no longer
# reached its pins).
remove_fillers

# ECO_REROUTE: "all" routes every signal net again; "changed" routes again only the nets of
# new, resized or moved cells, of their row neighbours, and those that the routing stage's
# markers name. On the slice's run 3, "changed" met 597,659 markers a third of the way through
# the router's first pass, but that run extracted in this process first, which rewrote the kept
# wires (see extracted_timing). "all" then took the slice's runs 4 and 5 to 948 and 378 markers
# where the routing stage had left 11, and a detour on one rerouted net cost 243 ps of setup at
# sign-off (runs/slice_route_5.rst). "changed" took the top's run 6 from 32,562 to 454 markers
# in 7 passes with no pin-access stop (runs/top_route_6.rst). Both levels use "changed".
set reroute $::env(ECO_REROUTE)
if {$reroute ni {all changed}} {
  error "eco: ECO_REROUTE is '$reroute', not all or changed"
}

# The global route is incremental, so that the nets of cells that stay keep their guides: where
# only changed nets were routed again, a full global route gave every net new guides and the
# router met 1.3 million markers in its first pass. Where every net is routed again, the slice's
# run 4 took a full global route too; its router ended at 948 markers after 19 passes (the
# routing stage, on the flow's guides: 11 after 20), and sign-off read setup at -193 ps where
# this stage had read +16.2 ps before the reroute. The kept guides are the flow's own.
global_route -start_incremental

# The functional constraints first. read_sdc adds to what is loaded, so the shift mode's
# constraints come second, for the hold repair alone.
extracted_timing $::env(ECO_FLOW_SDC) $::env(RESULTS_DIR)/$eco_input.odb \
  $::env(RESULTS_DIR)/5_eco_extracted.spef
# the stage's SDC for the stages after it, written before the shift constraints join
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $reports/eco_before_electrical.rpt
report_checks -path_delay min -group_path_count 40 -format end > $reports/eco_before_hold.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/eco_before_setup.rpt
set far_sinks [slew_violators]

# Slews over the cells' limit were found on the extracted nets, where the flow's estimates
# had seen none: in the slice's run 2, thirteen loads of one placement buffer lay 75 um from
# it, and one flop drove a load 54 um away. repair_design works from its own estimates
# (EST-0027) and found nothing there, so each such net gets a buffer for its far loads,
# halfway between the driver and those loads.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A weak buffer that drives such a net is first swapped for a BUFx4: in slice run 6 the pins
# that stayed over the limit after both ECO rounds (up to 657 ps) hung on HB1xp67 wire buffers
# that drove 26 to 29 fF, and a far-load buffer after them left the slew as it was.
# repair_design sizes on its own estimates (EST-0027) and does not see these nets.
set upsized [dict create]
foreach violator $far_sinks {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $violator 0]]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $upsized [$net getName]]} continue
    if {![regexp {^(HB[0-9]x|BUFx2_|BUFx2p|BUFx3_)} [[$inst getMaster] getName]]} continue
    set from [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    dict set upsized [$net getName] $from
    puts "eco: [$inst getName] from $from to BUFx4_ASAP7_75t_R, for [$net getName]"
  }
}

set loads [dict create]
set db_nets [dict create]
foreach violator $far_sinks {
  set pin [get_pins [lindex $violator 0]]
  set net [get_nets -of_objects $pin]
  if {[dict exists $upsized [[sta::sta_to_db_net $net] getName]]} continue
  # a violating driver pin has no far loads of its own to move
  if {[get_property $pin direction] ne "input"} continue
  dict lappend loads [get_full_name $net] $pin
  dict set db_nets [get_full_name $net] [sta::sta_to_db_net $net]
}
set count 0
dict for {net pins} $loads {
  set sx 0
  set sy 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set sx [expr {$sx + [lindex $location 0]}]
    set sy [expr {$sy + [lindex $location 1]}]
  }
  set driver ""
  foreach iterm [[dict get $db_nets $net] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getLocation] }
  }
  # A port drives the top's event bus across a slice, where no buffer can stand, so such a net
  # is only reported (top route 12: evt_data[32], 401 ps at its load at x = 204 um).
  if {$driver eq "" && [llength [[dict get $db_nets $net] getBTerms]]} {
    puts "eco: $net is driven by a port, left as it is with [llength $pins] loads over the slew limit"
    continue
  }
  if {$driver eq ""} { error "eco: no cell drives $net" }
  set n [llength $pins]
  set x [expr {($sx / $n + [lindex $driver 0]) / 2.0 / $dbu}]
  set y [expr {($sy / $n + [lindex $driver 1]) / 2.0 / $dbu}]
  incr count
  # The buffer goes in by the database, as the top's row-gate buffers do: at the top's route 6,
  # insert_buffer -load_pins left 108 of its 122 buffers with an undriven input, and their new
  # net driven by both the buffer and the old driver (sign-off's structure check).
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${eco_prefix}_slew_$count]
  set output [odb::dbNet_create $block ${eco_prefix}_slew_net_$count]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect [dict get $db_nets $net]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "eco: buffer ${eco_prefix}_slew_$count for $n loads of $net at $x $y"
}
repair_design -slew_margin 20

# Setup on the extracted nets: the slice's run 2 missed by 14 ps on one path, an event-buffer
# read pointer to the link SRAM's address.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal

# Hold on the extracted nets, where the level asks for it (ECO_HOLD_MARGIN in ps): the top's
# route 6 met hold by 9.3 ps on the global routes and missed it by 26 ps on the extracted nets,
# at the event steering's skid entries.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
  report_worst_slack -min
}

# Shift hold on the scan inputs: the flow's SDC takes scan_in as a false path, so these are
# repaired here under the shift constraints.
# At the slice, hold is left to the flow (no ECO_HOLD_MARGIN), whose repair at global route
# leaves scan enable free and so covers the shift paths too. Here the hold repair routed its buffers globally and stopped on
# congestion (GRT-0232); on placement estimates it put 97 buffers on paths that the extracted
# nets did not show as failing, and the shift constraints, read on top of the functional
# ones, do not give the shift mode's own figures.
# The new cells' nets are not routed yet, so the shift figures here use the parasitics above.
# The top's shift constraints can't be read over its functional ones (port delays with a
# reference pin can't be replaced), so a level may leave ECO_SHIFT_SDC empty.
set shift_sdc [expr {[info exists ::env(ECO_SHIFT_SDC)] ? $::env(ECO_SHIFT_SDC) : ""}]
if {$shift_sdc ne ""} {
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -min
}

# New and resized cells keep a site free on each side, so that the pins beside them keep an
# access point for the router (DRT-1231 otherwise; with only the new cells padded, a flop
# beside a resized cell lost the access point of its scan enable).
set added {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
}
set resized [llength $resized_cells]
set markers [route_markers]
puts "eco: [llength $added] cells added, $resized resized, [llength $markers] markers left by routing"
if {[llength $added] == 0 && $resized == 0} {
  # Nothing to place or route: the routed database stands, with its fill back. Markers alone
  # are not routed again: on the slice's run 3, routing 668 nets again beside the kept wires
  # met 594,039 markers a third of the way through the router's first pass (1.3 million with
  # a full global route first), and routing every net again repeats the routing stage.
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
  exit
}
set edited [concat $added $resized_cells]
set_placement_padding -instances [get_cells $edited] -left 1 -right 1

# The slice's markers of runs 2 and 3 lay where the cells beside the pin edge stood at 82% of
# the rows, against 62% over the slice. Where every net is routed again, cells within 1.5 um
# of a marker move out first: a placement blockage over each marker's surroundings for the
# legalization, removed after it.
set core [$block getCoreArea]
set spots {}
foreach marker [expr {$reroute eq "all" ? $markers : {}}] {
  lassign $marker x1 y1 x2 y2
  lappend spots [odb::dbBlockage_create $block \
    [expr {max([$core xMin], round(($x1 - 1.5) * $dbu))}] \
    [expr {max([$core yMin], round(($y1 - 1.5) * $dbu))}] \
    [expr {min([$core xMax], round(($x2 + 1.5) * $dbu))}] \
    [expr {min([$core yMax], round(($y2 + 1.5) * $dbu))}]]
}
# Where only changed nets are routed again, the cells that the repairs left alone are locked
# for the legalization, so that only new and resized cells move and every kept wire still meets
# its pins.
set locked {}
foreach inst [expr {$reroute eq "changed" ? [$block getInsts] : {}}] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach spot $spots {
  odb::dbBlockage_destroy $spot
}
check_placement -verbose
# the platform's layer range and adjustment, as in the flow's global route
source $::env(PLATFORM_DIR)/fastroute.tcl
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
# Rerouting only the nets near edits and markers crashed the router on the slice's run 2 (a
# broken connectivity check on a net beside them, then a segmentation fault), so there every
# signal net loses its wires and the router starts again from the global routes.
set signal_nets {}
if {$reroute eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend signal_nets $net }
  }
} else {
  set names [marker_nets]
  # Cells that moved or changed, and the cells that abut them in their row: on the slice's run 3
  # the router stopped in pin access (DRT-1231) on the scan enable of a kept flop beside a resized
  # cell, whose kept wire no longer reached an access point. The nets of those neighbours are
  # routed again as well.
  set changed_cells {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed_cells $inst
  }
  set reach [expr {round(0.5 * $dbu)}]
  set neighbours {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x1 x2 other
      if {$x2 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach} { lappend neighbours $other }
    }
  }
  puts "eco: [llength $changed_cells] cells moved or changed, [llength [lsort -unique $neighbours]] with their row neighbours"
  foreach inst [lsort -unique [concat $changed_cells $neighbours]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    lappend signal_nets $net
  }
}
unroute $signal_nets
puts "eco: $reroute: [llength $signal_nets] signal nets routed again"

# The router can still stop in pin access (DRT-1231) on a kept cell whose kept wires, or a
# moved neighbour, leave a pin without an access point (the slice's first run with "changed"
# stopped on a flop's scan enable). Its cell and the cells within 2 um of it in its row then
# lose their nets' wires too, and the router starts again; eight such rounds at most.
proc row_cells_near {inst reach} {
  set box [$inst getBBox]
  set cells {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
      lappend cells $other
    }
  }
  return $cells
}
# The router's passes, ECO_END_ITERATION where a level sets it, else the flow's. A pin-access
# stop loses every pass before it, since the router keeps its work in memory until it ends;
# a first call ended after two passes does not help: on the top's run 7 the second call's two
# first passes took 20 minutes each and left the markers as they were (9,356), then stopped on
# the same pin as before.
proc route_with_retry {end_iteration} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {1} {incr round} {
    set failed [catch {
      tee -variable route_log [list detailed_route -output_drc $::reports/eco_route_drc.rpt \
        -droute_end_iter $end_iteration -verbose 1]
    } message]
    if {!$failed} return
    if {$round >= 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "eco: detailed_route failed in round $round: $message"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no cell $inst_name for pin $pin" }
    set nets {}
    foreach cell [row_cells_near $inst [expr {round(2.0 * $dbu)}]] {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    unroute $nets
    puts "eco: round $round: no access point on $pin; [llength $nets] nets of its cell and row neighbours routed again"
  }
}
route_with_retry [eco_setting ECO_END_ITERATION $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb

# after, with the constraints already loaded (the shift ones where they were read, so the
# functional figures then come from sign-off)
extracted_timing "" $::env(RESULTS_DIR)/5_eco.odb $::env(RESULTS_DIR)/5_eco_extracted.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $reports/eco_after_electrical.rpt
