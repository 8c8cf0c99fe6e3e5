# One job of the sign-off modes' threshold-voltage ECO (flow/common/mode_vt_stage.tcl runs it),
# in a process of its own with one corner loaded, as sign-off times a mode at a corner: the
# corner's libraries, the database, its extracted nets and the mode's own constraints alone.
# The flow's stages read the functional constraints with both corners loaded, and so don't see
# the shift mode's hold from the scan inputs, nor a corner's own port delays (top route 13: the
# threshold-voltage stage read setup at -3.76 ps where sign-off read -6.65 ps at cpl_data[35],
# and sign-off's shift hold miss of -0.19 ps at scan_in[18] was not among the stage's paths).
#
# A setup job makes cells on paths under the margin one step faster (RVT to LVT, LVT to SLVT),
# the launching register first; a hold job makes them one step slower, the endpoint's side
# first. The kit's twins share every pin and obstruction shape, so no cell moves and no wire
# changes. A swap stays only where the endpoint's slack rises, the other check at the cell's
# pins stays above its guard or where it stood, and the cell's output slew stays under the limit.
# Cells that an earlier job swapped the other way are left alone.
#
# Settings: MODE_VT_IN, MODE_VT_OUT (databases), MODE_VT_SPEF, MODE_VT_LIBS (the corner's
# Liberty files), MODE_VT_SDC (the mode's constraints, in order), MODE_VT_CHECK (setup or hold),
# MODE_VT_MARGIN (slack to reach, ps), MODE_VT_GUARD (slack of the other check to keep, ps),
# MODE_VT_SLEW_LIMIT (ps), MODE_VT_SWAPS (the file of swaps so far, appended to), MODE_VT_NAME.
foreach name {MODE_VT_IN MODE_VT_OUT MODE_VT_SPEF MODE_VT_LIBS MODE_VT_SDC MODE_VT_CHECK
              MODE_VT_MARGIN MODE_VT_GUARD MODE_VT_SLEW_LIMIT MODE_VT_SWAPS MODE_VT_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "mode_vt: $name is not set" }
}
set check $::env(MODE_VT_CHECK)
if {$check ni {setup hold}} { error "mode_vt: MODE_VT_CHECK is '$check', not setup or hold" }
set job $::env(MODE_VT_NAME)
set margin $::env(MODE_VT_MARGIN)
set guard $::env(MODE_VT_GUARD)
set slew_limit $::env(MODE_VT_SLEW_LIMIT)

suppress_message STA 1212
foreach lib $::env(MODE_VT_LIBS) { read_liberty $lib }
read_db $::env(MODE_VT_IN)
# The SPEF, then the constraints, then the SPEF again: the port delays follow registers' clock
# arrivals (at_mean_arrival), which are then those of the extracted nets.
read_spef $::env(MODE_VT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MODE_VT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $::env(MODE_VT_SPEF)

set delay [expr {$check eq "setup" ? "max" : "min"}]
set other [expr {$check eq "setup" ? "slack_min" : "slack_max"}]
set order [expr {$check eq "setup" ? {R L L SL SL {}} : {SL L L R R {}}}]
set direction [expr {$check eq "setup" ? "faster" : "slower"}]

# swaps of earlier jobs: a cell swapped the other way is not touched
set held [dict create]
if {[file exists $::env(MODE_VT_SWAPS)]} {
  set file [open $::env(MODE_VT_SWAPS)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name from to way
    if {$way ne $direction} { dict set held $name 1 }
  }
  close $file
}

proc twin {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return "" }
  set next [dict get $order $vt]
  if {$next eq "" || [llength [get_lib_cells -quiet */$stem$next]] == 0} { return "" }
  return $stem$next
}
proc path_slack {endpoint delay} {
  set paths [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc pins_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc output_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  return [format "%.2f ps at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

puts "mode_vt $job: before: setup [worst max], hold [worst min]"
set swaps {}
set tried [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} break
  # Paths are read out first, since a swap frees the timer's path ends.
  set work {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set points [get_property $end points]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
    # setup: from the launching register on; hold: from the endpoint's side back
    if {$check eq "hold"} { set cells [lreverse $cells] }
    set port [get_property $endpoint is_port]
    lappend work [list [get_full_name $endpoint] $port $cells]
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint_name port cells
    set endpoint [expr {$port ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
    if {[path_slack $endpoint $delay] >= $margin} continue
    foreach name $cells {
      if {[dict exists $tried $name] || [dict exists $held $name]} continue
      dict set tried $name 1
      set inst [get_cells $name]
      set from [get_property $inst ref_name]
      set to [twin $from $order]
      if {$to eq ""} continue
      set before [path_slack $endpoint $delay]
      set other_before [pins_slack $inst $other]
      replace_cell $inst [lindex [get_lib_cells */$to] 0]
      set after [path_slack $endpoint $delay]
      if {$after <= $before || [pins_slack $inst $other] < min($other_before, $guard)
          || [output_slew $inst] > $slew_limit} {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
        continue
      }
      # a cell that went one step may go another
      dict unset tried $name
      lappend swaps [list $name $from $to $direction]
      incr progress
      if {$after >= $margin} break
    }
  }
  puts "mode_vt $job: round $round: [llength $ends] endpoints under $margin ps, $progress swaps"
  if {$progress == 0} break
}
puts "mode_vt $job: after: setup [worst max], hold [worst min], [llength $swaps] swaps"

set file [open $::env(MODE_VT_SWAPS) a]
foreach swap $swaps { puts $file [join [concat $swap [list $job]] \t] }
close $file
write_db $::env(MODE_VT_OUT)
