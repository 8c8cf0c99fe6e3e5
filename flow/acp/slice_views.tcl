source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set views $::env(TOP_BUILD)/views
set role $::env(VIEW_ROLE)
file mkdir $views

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLICE_PLACED)

# A slice after the tree (its clock buffers named clkbuf_*) but before routing is globally
# routed here, before the abstract's obstructions below close its layers.
set spef [file rootname $::env(SLICE_PLACED)].spef
set tree [llength [get_cells -quiet clkbuf_*]]
if {![file exists $spef] && $tree} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route
}

# abstract
# The partition keeps its own routing out of three M6 bands by obstructions. Seen from the top
# it is the other way round: the bands are open and the rest of M6 is the slice's, so the
# obstructions are turned over before the abstract is written.
if {$role eq "slow"} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $bands] != 3} {
    error "expected three M6 bands in the slice, found [llength $bands]"
  }
  set floor [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    odb::dbObstruction_create $block $m6 [$die xMin] $floor [$die xMax] [lindex $band 0]
    set floor [lindex $band 1]
  }
  odb::dbObstruction_create $block $m6 [$die xMin] $floor [$die xMax] [$die yMax]

  # M1 to M5 are the slice's alone. The abstract's own obstructions follow the slice's wires,
  # merged, and leave gaps that the top's router could use; those gaps move whenever the slice
  # is routed again, by its ECO too. So each of these layers is closed from the west edge up to
  # the signal pins, which all stand on the east edge; the top reaches them from the east.
  set pin_x [$die xMax]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < $pin_x} { set pin_x [$box xMin] }
      }
    }
  }
  set strip [expr {[$die xMax] - $pin_x}]
  if {$strip > [$block micronsToDbu 1.0]} {
    error "signal pins expected on the east edge only, one is [expr {$strip / double([$block getDbUnitsPerMicron])}] um inside it"
  }
  set closed_x $pin_x
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$die xMin] [$die yMin] $closed_x [$die yMax]
  }
  write_abstract_lef $views/acp_slice.lef

  # In the strip of the pins the abstract's own obstructions follow the slice's routes, which
  # change with each ECO, and from a routed slice they covered two pins' ends on M4, M3 and M5
  # (no access point for evt_data[1] at the top, DRT-0073). M1 to M5 are drawn here from the
  # pins alone instead: closed up to the strip and open in it, as the abstract of a slice before
  # routing has them (top route 6). The abstract then no longer depends on the routes. Channels
  # at each pin on M4, with the rest of the strip closed, left pins of the two slices west of
  # the spine without an access point (clk, crd_data[0]) at one and two spacings.
  # Open on every layer, though, the strip let the top's router run wires along it: in top route
  # 8, M5 wires of the broadcast register bus ran up to 71 um inside the west slices' strip (x
  # 149.76 to 150 um), over the slice's own wires there, and sign-off's LVS of the merged GDS
  # found 11 shorts among such nets (cq_write_data[20], [25], [28] and [30] among them) that the
  # top's router, seeing only the abstract, could not. The pins are all on M4 and the top reaches
  # them along M4 from the east, so only M4 stays open in the strip; M1, M2, M3 and M5 are closed
  # over the whole outline.
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set height [expr {([$die yMax] - [$die yMin]) / $um}]
  set closed_rect [format "     RECT  0 0 %g %g ;" [expr {($pin_x - [$die xMin]) / $um}] $height]
  set full_rect [format "     RECT  0 0 %g %g ;" [expr {([$die xMax] - [$die xMin]) / $um}] $height]
  set drawn [dict create M1 [list $full_rect] M2 [list $full_rect] M3 [list $full_rect] \
    M4 [list $closed_rect] M5 [list $full_rect]]

  # The abstract also covers each VDD and VSS pair of M7 pins with one M7 obstruction. The global
  # router then counts no M6 track under it, and the top's buses in the bands overflowed at
  # every pair (1,236 overflow for the event bus alone, none without them). The pins
  # themselves stay, and the gap between them is open M7 in the slice, so the M7 obstructions
  # are dropped.
  set file [open $views/acp_slice.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set layer ""
  set replaced 0
  set dropped 0
  # The threshold-voltage implant layers' obstructions trace the slice's cells, thousands of
  # rectangles that change with every ECO, so that the top's database no longer matched the
  # final slice's abstract (top route 6). Nothing of the top stands inside the slice, so each
  # such layer is obstructed over the whole outline instead.
  set outline [format "     RECT  0 0 %g %g ;" \
    [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron])}] \
    [expr {([$die yMax] - [$die yMin]) / double([$block getDbUnitsPerMicron])}]]
  set implants 0
  set redrawn {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq "M7"} continue
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set replaced [expr {$tech_layer ne "NULL" && [$tech_layer getType] eq "IMPLANT"}]
      if {$replaced} {
        lappend kept $line $outline
        incr implants
        continue
      }
      if {[dict exists $drawn $layer]} {
        if {$layer ni $redrawn} {
          lappend kept $line {*}[dict get $drawn $layer]
          lappend redrawn $layer
        }
        set replaced 1
        continue
      }
    }
    if {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
      incr dropped
      continue
    }
    if {$in_obstruction && $replaced && [regexp {^\s*RECT\s} $line]} continue
    lappend kept $line
  }
  if {!$dropped} {
    error "no M7 obstruction found in the abstract"
  }
  if {!$implants} {
    error "no implant-layer obstruction found in the abstract"
  }
  if {[llength $redrawn] != [dict size $drawn]} {
    error "obstructions on [lsort $redrawn] found in the abstract, expected [lsort [dict keys $drawn]]"
  }
  puts "abstract: $implants implant layers obstructed over the outline, [lsort $redrawn] closed up to the pins' strip"
  set file [open $views/acp_slice.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "abstract: $dropped M7 obstructions dropped"
}

# timing model
# Drivers, derates and uncertainty are left out: the top applies its own to the model's arcs,
# and a driving cell on the clock port would be counted into every arc. Case analysis and the
# false paths on the scan pins go too, so that the model keeps the arcs of the shift mode.
set sdc [open $::env(PROJECT_ROOT)/flow/acp_slice/func.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis|set_false_path)\M.*$} $text {} text
set sdc [open $views/acp_slice_$role.sdc w]
puts $sdc $text
close $sdc
read_sdc $views/acp_slice_$role.sdc

# A routed slice brings its extracted parasitics and its built tree, so its arcs include the
# tree's insertion delay. A placed one is timed on estimates with ideal clocks. One after the
# tree (its clock buffers named clkbuf_*) is timed on estimates with its tree propagated, so that
# the top's trunk, which balances the slices against the model's clock tree path, sees the
# tree's insertion delay before the slice is routed.
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree} {
    # On placement estimates the slice's tree gave 132 to 162 ps of insertion at the slow
    # corner, against 180 to 287 ps in the routed slice's model (run 3): the estimate's
    # straight wires miss the routes' detours. The global routes (above) come nearer.
    estimate_parasitics -global_routing
    set_propagated_clock [all_clocks]
    puts "views: timed on global routes, $tree clock buffers, clocks propagated"
  } else {
    estimate_parasitics -placement
    puts "views: timed on placement estimates, ideal clocks"
  }
}
write_timing_model -library_name acp_slice_$role -cell_name acp_slice $views/acp_slice_$role.lib

# port register latency
# The model gives the clock pin only its shortest and longest path to a register (180 and 287 ps
# at SS in slice route 7), and the top's trunk balanced against their mean. The slice's
# registers then sat 30 to 41 ps after the top's in flat timing at SS, and the top's hold repair
# after the tree made up the difference. The trunk balances against the mean arrival of the
# registers that the slice's ports reach or come from, written here for each corner.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} { lappend inputs $port }
}
set port_registers [concat \
  [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
  [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only]]
set clock_pins {}
foreach inst $port_registers {
  set name [get_full_name $inst]
  if {![llength [get_pins -quiet $name/CLK]]} continue
  lappend clock_pins $name/CLK
}
set clock_pins [lsort -unique $clock_pins]
if {![llength $clock_pins]} {
  error "no register found at the slice's ports"
}
set sum 0.0
set low ""
set high ""
foreach name $clock_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  if {$low eq "" || $arrival < $low} { set low $arrival }
  if {$high eq "" || $arrival > $high} { set high $arrival }
}
set mean [expr {$sum / [llength $clock_pins]}]
set file [open $views/acp_slice_$role.latency w]
puts $file [format "port_register_latency %.2f" $mean]
close $file
puts [format "views: %d port registers, clock arrival mean %.1f ps, %.1f to %.1f" \
  [llength $clock_pins] $mean $low $high]
