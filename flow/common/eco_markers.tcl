source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers of the last routing
# The ECO rounds route again only where cells changed. A round that changes no cell leaves the
# markers of the one before it: in the first slice at 200 x 100 um, two shorts and a spacing
# marker beside a clock delay net outlived rounds 2 and 3. Their nets, and the nets of every
# cell within 1 um of a marker, lose their wires here and are routed again on their guides.
set file [open $::env(ECO_MARKERS)]
set text [read $file]
close $file
set count [regexp -all -line {^\s*violation type:} $text]
set boxes [regexp -all -inline -line {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
if {[llength $boxes] != 5 * $count} {
  error "eco_markers: $count markers in $::env(ECO_MARKERS), [expr {[llength $boxes] / 5}] boxes read"
}
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names $name
}
set reach [expr {round(1.0 * $dbu)}]
foreach {all x1 y1 x2 y2} $boxes {
  set x1 [expr {round($x1 * $dbu) - $reach}]
  set y1 [expr {round($y1 * $dbu) - $reach}]
  set x2 [expr {round($x2 * $dbu) + $reach}]
  set y2 [expr {round($y2 * $dbu) + $reach}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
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
puts "eco_markers: $count markers, [llength $nets] signal nets routed again"

if {$count} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_markers_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set file [open $::env(ECO_REPORTS)/eco_markers_drc.rpt]
  set left [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco_markers: $left markers after routing"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco4.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco4.sdc
