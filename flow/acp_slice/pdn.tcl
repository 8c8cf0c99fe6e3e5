source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(SLICE_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps are the slice's supply pins; the top lands its M8 on them. The
# drop sits where a row is far from an M5 strap or from M6, so M5 pairs stand
# 1.8 um apart and M6 pairs hug each reserved band.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The signal pins stand on M4 along the east edge. Run 2 put an M5 pair 1.1 um from them, and
# its via stacks down to every M2 rail closed the M3 and M4 tracks that the pins leave by: the
# router ended with 56 markers there. The pairs now stop 2 um short of the core's east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set m5_offset 0.3
set m5_pitch 1.8
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_east_limit [expr {$core_right - 2.0}]
set m5_count [expr {int(floor(($m5_east_limit - $core_left - $m5_offset - $m5_pair) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset \
  -number_of_straps $m5_count

# M6 pairs between the bands
# Each gap between two reserved M6 bands (or a band and the core edge) gets
# pairs no more than 5.4 um apart, the outer two next to the bands.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_pitch 5.4
set band_clearance 0.2
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $bands] != 3} {
  error "expected three reserved M6 bands, found [llength $bands]"
}
set low $core_bottom
set gaps {}
foreach band [lsort -real -index 0 $bands] {
  lappend gaps [list $low [expr {[lindex $band 0] - $band_clearance}]]
  set low [expr {[lindex $band 1] + $band_clearance}]
}
lappend gaps [list $low $core_top]
foreach gap $gaps {
  lassign $gap bottom top
  set span [expr {$top - $bottom - $m6_pair}]
  set count [expr {int(ceil($span / $m6_pitch)) + 1}]
  set step [expr {$span / ($count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {0.004 * round(($bottom + $i * $step) / 0.004)}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch 200 \
      -offset [expr {$y - $core_bottom}] -number_of_straps 1
  }
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, and the kit's deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply bars (M4) join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

set m5_east 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMax] > $m5_east} { set m5_east [$box xMax] }
    }
  }
}
set m5_east [expr {$m5_east / double($dbu)}]
if {$m5_east > $m5_east_limit} {
  error "an M5 strap reaches x = $m5_east um, past $m5_east_limit um"
}
puts "pdn: $m5_count M5 pairs, the last ending at x = $m5_east um"

write_db $build/3_pdn.odb
