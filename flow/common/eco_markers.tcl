source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers of the last routing
# The ECO rounds route again only where cells changed. A round that changes no cell leaves the
# markers of the one before it: in the first slice at 200 x 100 um, two shorts and a spacing
# marker beside a clock delay net outlived rounds 2 and 3. Here the nets that the markers name
# lose their wires and are routed again on their guides, in up to three rounds. Taking the
# nets of every cell near a marker as well made things worse: 212 nets within 1 um still held
# 20 markers after 18 router passes, and 33 nets within 0.5 um of one marker 40 after 7.
proc read_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set markers [regexp -all -inline -line {^\s*violation type: ([^\n]*?)\s*\n\s*srcs:([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $text]
  if {[llength $markers] != 8 * $count} {
    error "eco_markers: $count markers in $path, [expr {[llength $markers] / 8}] read"
  }
  return $markers
}

# A signal net routed again can take the same track through a supply via stack: net2302 ran
# on M4 through the pad of a VDD stack from M2 to M5 twice. Such a stack is removed with its
# M3 patch; the M5 strap keeps a stack at every other rail crossing, 1.08 um apart. The removal
# comes before the first routing, since within one session the router keeps the supply shapes
# that it read first: removed after round 1, the stack still shorted in round 2, and the
# router's check in a new session found no marker there.
proc drop_supply_stack {net x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  set dropped 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $centre_x || [$box xMin] > $centre_x || [$box yMax] < $centre_y || [$box yMin] > $centre_y} continue
      if {[$box isVia]} {
        set name [[$box getBlockVia] getName]
        if {![regexp {^VIA(23|34|45)_} $name]} continue
      } elseif {[[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
  puts "eco_markers: $net stack at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) removed, $dropped shapes"
  return $dropped
}

set markers [read_markers $::env(ECO_MARKERS)]
set count [expr {[llength $markers] / 8}]
puts "eco_markers: $count markers in $::env(ECO_MARKERS)"

# The slice's markers all touched delaynet_0_clk, a 40 um net between two of the tree's delay
# buffers that crosses a dense read multiplexer on M2. Its double-spacing rule left three
# markers through every pass of a reroute, so a marker net loses its non-default rule here.
set round 0
while {$count && $round < 3} {
  incr round
  set names {}
  foreach {all type sources x1 y1 x2 y2 layer} $markers {
    set supply ""
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name in {VDD VSS}} { set supply $name } else { lappend names $name }
    }
    if {$round == 1 && $type eq "Short" && $supply ne "" && $layer in {M3 M4}} {
      drop_supply_stack $supply $x1 $y1 $x2 $y2
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco_markers: no net $name" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend nets $net
  }
  puts "eco_markers: round $round, [llength $nets] signal nets routed again"
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "eco_markers: [$net getName] loses its rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set report $::env(ECO_REPORTS)/eco_markers_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  set markers [read_markers $report]
  set count [expr {[llength $markers] / 8}]
  puts "eco_markers: round $round, $count markers after routing"
}
if {$count} {
  puts "eco_markers: $count markers left after $round rounds"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco4.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco4.sdc
