source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(SLICE_BUILD)

# netlist and views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design acp_slice
read_sdc $::env(PROJECT_ROOT)/flow/acp_slice/func.sdc

# outline
# The slice is 200 x 100 um, four by two bump pitches: the whole-pitch outline
# whose routed utilization comes nearest the specification's 53% (47%; the
# 150 x 100 um outline read 62.7%). The core keeps two rows and ten sites clear
# of the die edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 200 100} \
  -core_area {0.540 0.540 199.418 99.360}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# macros
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string match "*$path" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# The SRAMs stand on the south edge, pins (west edge at R0) toward the logic
# that uses them. Band widths follow the registers each band holds: about
# 2,000 in the filing and batch logic, 700 of the context datapath beside the
# banks (its batch payload settles east, near its source and its FIFOs), and
# the ports take the rest. Of the 50 um that the 200 um outline adds, the
# filing band, the densest and most congested region of the 150 um slice
# (runs/slice_route_7.rst), takes 24 um, the port band 20 um and the context
# datapath, which the 150 um slice left half empty, 6 um.
set bank0 [find_macro fakeram_256x128 u_context_pipeline.u_bank0.u_ram]
set bank1 [find_macro fakeram_256x128 u_context_pipeline.u_bank1.u_ram]
set event [find_macro fakeram_256x128 u_event_ram.u_ram]
set link [find_macro fakeram7_256x32 u_link_ram.u_ram]
set sram_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set pipeline_width 28.0
set back_to_back 2.16
set filing_width 60.0

set x $core_left
place_macro -macro_name [$bank0 getName] -location [list $x $core_bottom] -orientation MY
set x [expr {$x + $sram_width + $pipeline_width}]
place_macro -macro_name [$bank1 getName] -location [list $x $core_bottom] -orientation R0
set x [expr {$x + $sram_width + $back_to_back}]
place_macro -macro_name [$event getName] -location [list $x $core_bottom] -orientation MY
set x [expr {$x + $sram_width + $filing_width}]
place_macro -macro_name [$link getName] -location [list $x $core_bottom] -orientation R0
foreach inst [list $bank0 $bank1 $event $link] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# Rows stop 2 um from every SRAM. The two backs that face each other get a
# hard blockage as well, so no cell lands in the channel between them.
set halo 2.0
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo
set channel_left [[$bank1 getBBox] xMax]
set channel_right [[$event getBBox] xMin]
odb::dbBlockage_create $block $channel_left [[$bank1 getBBox] yMin] \
  $channel_right [[$bank1 getBBox] yMax]

# east-west channel
# Every net between the context pipeline and the filing logic or the ports
# crosses context bank 1 and the event SRAM, where M6 outside the reserved
# bands is the only horizontal layer. The strip above that pair is kept for
# those routes: a soft blockage lets repair buffers in and keeps logic out.
set strip [odb::dbBlockage_create $block \
  [expr {[[$bank1 getBBox] xMin] - round($halo * $dbu)}] [[$bank1 getBBox] yMax] \
  [expr {[[$event getBBox] xMax] + round($halo * $dbu)}] [[$block getDieArea] yMax]]
$strip setSoft

# pins
# Every signal pin is on the spine edge (east), on M4, so the mirrored
# slices 2 and 3 present the same order at the same heights. The clock sits
# mid-edge among the test and BIST pins, with events and commands above it
# and responses, completions and credit updates below.
set pin_order {}
foreach port {
  evt_credit evt_valid evt_data
  reg_req_credit reg_req_valid reg_req_data
  mbist_active mbist_read mbist_write mbist_address mbist_value mbist_clear
  scan_en test_mode scan_in rst_n clk scan_out
  mbist_fail mbist_idle
  reg_rsp_valid reg_rsp_data
  cpl_credit cpl_valid cpl_data
  crd_credit crd_valid crd_data
} {
  set bits {}
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $port} { lappend bits [$bterm getName] }
  }
  if {![llength $bits]} {
    error "no port $port"
  }
  lappend pin_order {*}[lsort -dictionary -decreasing $bits]
}
if {[llength [lsort -unique $pin_order]] != [llength [$block getBTerms]]} {
  error "[llength $pin_order] pins ordered for [llength [$block getBTerms]] ports"
}

# three M4 tracks a pin, centred on the edge
suppress_message PPL 70
set pin_pitch 0.144
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set y [expr {$die_top / 2 + $pin_pitch * ([llength $pin_order] - 1) / 2.0}]
set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
foreach name $pin_order {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

# reserved M6 bands
# The top carries its buses over the slices on M6 in three horizontal bands,
# a third of the tracks in all, at the same heights in every slice.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch 0.064
set band_tracks 174
set band [expr {$band_tracks * $m6_pitch}]
set gap [expr {($die_top - 3 * $band) / 4.0}]
for {set i 0} {$i < 3} {incr i} {
  set bottom [expr {$m6_pitch * round(($gap + $i * ($band + $gap)) / $m6_pitch)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
    [[$block getDieArea] xMax] [expr {round(($bottom + $band) * $dbu)}]
}

# scan flops
swap_scan_flops scan_en

write_db $build/2_floorplan.odb
