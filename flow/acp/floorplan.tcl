source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(TOP_BUILD)

# netlist and views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $build/views/acp_slice.lef
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $build/views/acp_slice_slow.lib
read_verilog $build/1_synth.v
link_design acp
read_sdc $::env(PROJECT_ROOT)/flow/acp/func.sdc

# outline
# The slices fill the die but for the spine. Rows are made over the whole die, because the
# floorplan refuses a block wider than the core, and cut where the slices stand. The first and
# last rails stay two rows inside the die, where their vias can stand.
# The upper two slices stand 100.032 um up, not 100: their M4 pins sit on the slice's own M4
# tracks (0.012 um + n x 0.048 um), and 100 um is no whole number of those pitches, so at 100 um
# every pin of the upper slices lay a third of a pitch off the top's tracks (DRT-0418 on all of
# them) and the first routing pass met tens of thousands of markers.
# The slices' width and height come from their abstract (200 x 100 um, four by two bump
# pitches), so the die is two slices and the spine wide: 200 + 150 + 200 = 550 um.
set slice_master [[ord::get_db] findMaster acp_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set spine_west $slice_width
set spine_east [expr {$spine_west + $::env(SPINE_WIDTH)}]
set die_width [expr {$spine_east + $slice_width}]
set upper_y 100.032
set die_height [expr {$upper_y + $slice_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.54 $die_width [expr {$die_height - 0.5}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
if {abs($upper_y / $m4_pitch - round($upper_y / $m4_pitch)) > 1e-6} {
  error "upper slices at $upper_y um are off the M4 pitch of $m4_pitch um"
}

# slices, mirrored east of the spine so that all four pin edges face it
# They are set through the database, since the upper two reach the die edge above the last row.
set block [ord::get_db_block]
foreach {name x y orient} [list \
  u_slice0 0 $upper_y R0 \
  u_slice1 0 0 R0 \
  u_slice2 $spine_east $upper_y MY \
  u_slice3 $spine_east 0 MY \
] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# SRAMs
# One upright column in the middle of the spine, pins east towards the merge.
# Rows of 0.27 um keep each SRAM edge on the row grid.
set sram_x [expr {$spine_west + 16.64}]
set sram_y 35.91
foreach key {map_bank0 map_bank1 cq_context} {
  set inst [get_cells -hierarchical *u_${key}.u_ram]
  place_macro -macro_name [get_full_name $inst] -location [list $sram_x $sram_y] -orientation MY
  set sram_y [expr {$sram_y + 42.0 + 1.08}]
}

# rows and taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.54 \
  -halo_width_y 0.54

# pins
# Puts pins in order along one edge between two coordinates, each on a track of its layer.
proc spread_pins {pins layer edge from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
  set step [expr {double($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $track] }
      east { set location [list $::die_width $track] }
      north { set location [list $track $::die_height] }
      south { set location [list $track 0] }
    }
    set size [expr {$edge in {west east} ? {0.4 0.032} : {0.024 0.4}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name high} {
  set bits {}
  for {set i $high} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The event bus enters on the west die edge and the completion and credit buses leave on the
# east one, on M6 in the three bands that each slice keeps free, so they cross the slices. The
# bands are read from the gaps between the full-width M6 obstructions of the slice's abstract.
set slice_width [$slice_master getWidth]
set floors {}
foreach box [$slice_master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] != $slice_width} continue
  lappend floors [list [$box yMin] [$box yMax]]
}
set floors [lsort -integer -index 0 $floors]
set bands {}
foreach slice_y [list $upper_y 0] {
  foreach below [lrange $floors 0 end-1] above [lrange $floors 1 end] {
    set low [expr {$slice_y + [ord::dbu_to_microns [lindex $below 1]] + 0.5}]
    set high [expr {$slice_y + [ord::dbu_to_microns [lindex $above 0]] - 0.5}]
    lappend bands [list $low $high]
  }
}
if {[llength $bands] != 6} {
  error "expected three M6 bands in each slice, found [llength $bands] in all"
}

set west [concat evt_valid evt_ready [bus evt_data 127]]
set east [concat cpl_valid cpl_ready [bus cpl_data 127] crd_valid crd_ready [bus crd_data 31]]
foreach {edge pins} [list west $west east $east] {
  set share [expr {int(ceil([llength $pins] / 6.0))}]
  foreach band $bands {
    spread_pins [lrange $pins 0 [expr {$share - 1}]] M6 $edge {*}$band
    set pins [lrange $pins $share end]
  }
}

# APB, clocks and resets on the spine's north edge, test on its south edge, on M5
set north [concat presetn pclk [bus apb_addr 15] apb_sel apb_enable apb_write [bus apb_wdata 31]]
spread_pins $north M5 north [expr {$spine_west + 1}] [expr {$spine_west + 24}]
spread_pins {clk rst_n} M5 north [expr {$spine_west + 24.5}] [expr {$spine_west + 27.5}]
spread_pins [concat [bus apb_rdata 31] apb_ready apb_slverr] M5 north [expr {$spine_west + 28}] [expr {$spine_west + 49}]
set south [concat scan_en test_mode [bus scan_in 19] [bus scan_out 19]]
spread_pins $south M5 south [expr {$spine_west + 5}] [expr {$spine_west + 45}]

# scan flops
# The reset synchronizers have asynchronous flops with no scan twin and stay out of the chains.
swap_scan_flops scan_en

write_db $build/2_floorplan.odb
