# Hold and slew ECO on a routed database by threshold voltage alone: on the extracted nets, the
# drivers of pins over the slew limit become their next faster twin (RVT to LVT, LVT to SLVT),
# then cells on the data paths of hold misses their next slower one (SLVT to LVT, LVT to RVT). The kit's
# twins share every pin and obstruction shape and differ only in the implant layer, so no cell
# moves and no wire changes, and the router does not run. The top's routed ECO could not serve:
# with changed nets only, the router stopped in pin access (DRT-1231) on kept flops, and with
# every net routed again it had 9,249 markers after five passes of 12 to 33 minutes
# (runs/top_route_7.rst).
#
# Settings: HOLD_VT_INPUT (the database, 5_route by default), HOLD_VT_FLOW_SDC (the level's flow
# SDC, whose hold checks include the shift mode's from the scan inputs and resets),
# HOLD_VT_REPORTS, HOLD_VT_MARGIN (hold slack to reach, ps), HOLD_VT_SETUP_MARGIN (setup slack
# that a swap must leave at the cell's pins, ps), HOLD_VT_SLEW_LIMIT (the slew that a swap must
# leave at the cell's output, ps), HOLD_VT_PORT_MARGIN (hold slack to reach on paths from input
# ports, ps).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/extracted.tcl
foreach name {HOLD_VT_INPUT HOLD_VT_FLOW_SDC HOLD_VT_REPORTS HOLD_VT_MARGIN HOLD_VT_SETUP_MARGIN
              HOLD_VT_SLEW_LIMIT HOLD_VT_PORT_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_vt: $name is not set" }
}
set input $::env(HOLD_VT_INPUT)
set margin $::env(HOLD_VT_MARGIN)
set setup_margin $::env(HOLD_VT_SETUP_MARGIN)
set slew_limit $::env(HOLD_VT_SLEW_LIMIT)
# Paths from input ports take their own margin. Their input delays follow a register's clock
# arrival (at_mean_arrival): in top route 8 sign-off read the input-port hold paths at FF 9.4 ps
# worse than this stage did (-8.8 ps against +0.57 ps), and in route 9 10 ps worse, since the
# stage read the SDC before the SPEF and chose the register on unloaded nets. The SDC is now read
# on the extracted nets (flow/common/extracted.tcl), and the top's flow SDC moves its min port
# delays to the fast corner's mean (flow/acp/flow.sdc); on route 9's database the two readings
# then differed by 0.7 ps on that path. The port margin stays for what is left.
set port_margin $::env(HOLD_VT_PORT_MARGIN)
set reports $::env(HOLD_VT_REPORTS)
file mkdir $reports

load_design $input.odb $input.sdc
extracted_timing $::env(HOLD_VT_FLOW_SDC) $::env(RESULTS_DIR)/$input.odb \
  $::env(RESULTS_DIR)/5_hold_extracted.spef
orfs_write_sdc $::env(RESULTS_DIR)/5_hold.sdc
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -format end > $reports/hold_vt_before.rpt

# the next slower twin of a master (or the next faster), or "" where there is none
proc slower_twin {master {order {SL L L R R {}}}} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return "" }
  set next [dict get $order $vt]
  if {$next eq ""} { return "" }
  set cells [get_lib_cells -quiet */$stem$next]
  if {[llength $cells] == 0} { return "" }
  return $stem$next
}

# the worst slack (slack_max or slack_min) of an instance's pins, all of them or those of one
# direction, and the worst slew of its outputs, in ps over every corner
proc cell_worst_slack {inst property {filter ""}} {
  set worst 1e9
  set pins [expr {$filter eq "" ? [get_pins -of_objects $inst]
                  : [get_pins -of_objects $inst -filter $filter]}]
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc worst_output_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set swaps {}

# Slew first: on top route 8's routed database, four pins read 320.4 to 329 ps against the 320 ps
# limit, behind INVx4 RVT drivers. A driver goes one step faster where hold stays above the
# margin, or where it stood, at every endpoint.
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  if {[llength $violators] == 0} break
  set progress 0
  foreach violator $violators {
    set pin_name [lindex $violator 0]
    if {[llength [get_pins -quiet $pin_name]] == 0} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[get_property $driver is_port]} continue
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set from [get_property $inst ref_name]
      set to [slower_twin $from {R L L SL SL {}}]
      if {$to eq ""} continue
      set slew_before [get_property [get_pins $pin_name] slew_max]
      set hold_before [worst_slack -min]
      replace_cell $inst [lindex [get_lib_cells */$to] 0]
      if {[get_property [get_pins $pin_name] slew_max] >= $slew_before
          || [worst_slack -min] < min($hold_before, $margin)} {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
        continue
      }
      lappend swaps [list $name $from $to]
      incr progress
    }
  }
  puts "hold_vt: slew round $round: [llength $violators] pins over the limit, $progress swaps"
  if {$progress == 0} break
}

set tried [dict create]
for {set round 1} {$round <= 30} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max [expr {max($margin, $port_margin)}] \
    -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  # Paths are read out first, since a swap frees the timer's path ends.
  set work {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    # output ports have no pin slack to follow; none missed hold in top route 7
    if {[get_property $endpoint is_port]} continue
    # the data path's cells, from the endpoint back; the first point is the startpoint
    set points [get_property $end points]
    set cells {}
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_port]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    # the launching register too, where the path starts on one
    set start [get_property [lindex $points 0] pin]
    set target $port_margin
    if {![get_property $start is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $start]]
      set target $margin
    }
    # and last the capturing register, whose own hold time changes with its threshold
    lappend work [list [get_full_name $endpoint] $target \
      [concat [lreverse $cells] [list [get_full_name [get_cells -of_objects $endpoint]]]]]
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint_name target cells
    set endpoint [get_pins $endpoint_name]
    if {[get_property $endpoint slack_min] >= $target} continue
    foreach name $cells {
      set inst [get_cells $name]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set from [get_property $inst ref_name]
      set to [slower_twin $from]
      if {$to eq ""} continue
      set before [get_property $endpoint slack_min]
      # a register's own hold checks change with its threshold too, so no input of the cell may
      # fall below the margin, or below where it stood
      set inputs_before [cell_worst_slack $inst slack_min "direction == input"]
      replace_cell $inst [lindex [get_lib_cells */$to] 0]
      set after [get_property $endpoint slack_min]
      if {$after <= $before || [cell_worst_slack $inst slack_max] < $setup_margin
          || [cell_worst_slack $inst slack_min "direction == input"] < min($inputs_before, $target)
          || [worst_output_slew $inst] > $slew_limit} {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
        continue
      }
      # a cell that went one step may go another
      dict unset tried $name
      lappend swaps [list $name $from $to]
      incr progress
      if {$after >= $target} break
    }
  }
  puts "hold_vt: round $round: [llength $ends] endpoints under $margin ps ($port_margin ps from ports), $progress swaps"
  if {$progress == 0} break
}

set file [open $reports/hold_vt_swaps.txt w]
puts $file "# cell, master before, master after (flow/common/hold_vt.tcl)"
foreach swap $swaps { puts $file [join $swap "\t"] }
close $file
puts "hold_vt: [llength $swaps] swaps"
orfs_write_db $::env(RESULTS_DIR)/5_hold.odb
exec $::env(OPENROAD_EXE) -exit -no_splash $::env(PROJECT_ROOT)/flow/common/hold_vt_check.tcl \
  >@ stdout 2>@ stderr
