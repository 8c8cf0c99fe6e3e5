read_db $::env(GRID_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plain grid
# The slice's grid as it stood before its local reinforcement: M5 and M6 pairs at the M7 pin
# pitch of 5.4 um, M6 ending wherever it meets a reserved band. The M7 pins and their feed
# points stay as they are, so that the same top feeds both grids. Only the supply wires change:
# cells, signal routes and the instances' power are those of the final slice, so the drop of
# this database against the final one is the effect of the reinforcement alone.
pdngen -ripup
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set m5_offset 0.3
set m5_pitch 5.4
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_count [expr {int(floor(($core_right - 2.0 - $core_left - $m5_offset - $m5_pair) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset \
  -number_of_straps $m5_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# strap count
foreach net {VDD VSS} {
  set counts [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict incr counts [[$box getTechLayer] getName]
    }
  }
  puts "grid_before: $net [lsort -stride 2 [dict get $counts]]"
}

write_db $::env(GRID_OUTPUT)
