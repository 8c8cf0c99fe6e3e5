# Hold buffers on a routed database: one buffer ahead of each named input pin, placed beside its
# cell, with only the changed nets and those of the row neighbours routed again. It serves a
# hold miss that no threshold-voltage swap can mend: top route 13's scan_in[18] to a producer-
# index scan input read -0.19 ps at FF in shift with every cell before the flop RVT already,
# and the flop itself as RVT read -1.09 ps at SS (flow/acp/acp.mk, 5_vt). The routed ECO
# (flow/common/eco.tcl) repairs the whole top on extracted nets and had not ended in two runs.
#
# Settings: HOLD_BUFFER_INPUT (the database's stem in RESULTS_DIR), HOLD_BUFFER_PINS (instance/pin
# names), HOLD_BUFFER_MASTER, HOLD_BUFFER_REPORTS.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {HOLD_BUFFER_INPUT HOLD_BUFFER_PINS HOLD_BUFFER_MASTER HOLD_BUFFER_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_buffer: $name is not set" }
}
set input $::env(HOLD_BUFFER_INPUT)
set reports $::env(HOLD_BUFFER_REPORTS)
file mkdir $reports
load_design $input.odb $input.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(HOLD_BUFFER_MASTER)]
if {$master eq "NULL"} { error "hold_buffer: no master $::env(HOLD_BUFFER_MASTER)" }

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set added {}
set count 0
foreach pin_name $::env(HOLD_BUFFER_PINS) {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} { error "hold_buffer: [llength $pins] pins named $pin_name" }
  set iterm [sta::sta_to_db_pin $pins]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "hold_buffer: $pin_name is not connected" }
  incr count
  set buffer [odb::dbInst_create $block $master hold_buffer_$count]
  set output [odb::dbNet_create $block hold_buffer_net_$count]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "hold_buffer: hold_buffer_$count ($::env(HOLD_BUFFER_MASTER)) ahead of $pin_name on [$net getName]"
}
global_connect

# only the new cells move: the others are locked for the legalization
set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "hold_buffer: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -end_incremental -allow_congestion -congestion_report_file $reports/hold_buffer_congestion.rpt

# the nets of the new cells and of the cells that abut them in their row
proc row_neighbours {inst reach} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} continue
    if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach} { lappend found $other }
  }
  return $found
}
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set cells {}
foreach inst $added { lappend cells {*}[row_neighbours $inst [expr {round(0.5 * $dbu)}]] }
set nets [signal_nets [lsort -unique $cells]]
unroute $nets
puts "hold_buffer: [llength $nets] signal nets routed again"

# A pin without an access point (DRT-1231) on a kept cell: its cell's and row neighbours' nets
# are routed again too, eight rounds at most, as in the routed ECO.
for {set round 1} {1} {incr round} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $reports/hold_buffer_route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  } message]
  if {!$failed} break
  if {$round >= 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error "hold_buffer: detailed_route failed in round $round: $message"
  }
  set cell [get_cells -quiet [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {[llength $cell] != 1} { error "hold_buffer: no cell for pin $pin" }
  set inst [sta::sta_to_db_inst $cell]
  set nets [signal_nets [row_neighbours $inst [expr {round(2.0 * $dbu)}]]]
  unroute $nets
  puts "hold_buffer: round $round: no access point on $pin; [llength $nets] nets routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_buffer.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_buffer.sdc
