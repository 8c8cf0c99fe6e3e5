source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/timing.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $build/views/acp_slice_slow.lib
read_db $build/3_pdn.odb
read_sdc $::env(PROJECT_ROOT)/flow/acp/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow leaves scan enable and test mode free, because the repair tools skip a net held by
# case analysis and these two reach every scan flop and clock gate. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The producer-index file's 4,096 flops stand in an array, a row of the file to a row of cells,
# before the rest is placed. Left to the placer in top route 3, each file row's 16 flops spread
# over the whole 45 x 50 um block, since their data and read nets run by bit; each row's gated
# clock then spanned the block, the tree builder gave all 256 of them their buffers in its
# centre (760 BUFx24 in 30 x 30 um), and those bins reached 90 to 108% of their area. In the
# array a row's clock runs along one row of cells, from its gate in the middle, and each bit's
# data and read nets along one column, with room for the read logic beside it.
proc place_index_array {x0 y0} {
  set block [ord::get_db_block]
  set site_width 54
  set row_height 270
  # 16 columns of 52 sites, and 60 sites in the middle for the row's clock gate and decode
  set pitch [expr {52 * $site_width}]
  set middle [expr {60 * $site_width}]
  # rows that hold the array's width, by their y
  set x0 [ord::microns_to_dbu $x0]
  set x1 [expr {$x0 + 16 * $pitch + $middle}]
  set orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
    lassign [$row getOrigin] origin_x y
    dict set orient $y [$row getOrient]
  }
  set x0 [expr {$origin_x + (($x0 - $origin_x) / $site_width) * $site_width}]
  set first [ord::microns_to_dbu $y0]
  set y0 {}
  foreach y [lsort -integer [dict keys $orient]] {
    if {$y >= $first} { set y0 $y; break }
  }
  set icg [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  set cells {}
  for {set r 0} {$r < 256} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    if {![dict exists $orient $y]} { error "place_index_array: no row at y $y" }
    set o [dict get $orient $y]
    for {set b 0} {$b < 16} {incr b} {
      set inst [$block findInst "u_producer_index.g_row\\\[$r\\\].u_row.q\\\[$b\\\]\$_DFF_P_"]
      if {$inst eq "NULL"} { error "place_index_array: no flop for row $r bit $b" }
      set x [expr {$x0 + $b * $pitch + ($b >= 8 ? $middle : 0)}]
      $inst setOrient $o
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
    }
    # The gate drives its row's 16 flops over 48 um without a tree (flow/acp/pre_cts.tcl). As
    # ICGx2 it gave their clock pins 102 ps of slew at TT against the 60 ps limit (top route 6,
    # about 23 fF); ICGx5 has the same clock pin load and 46 ps into 23 fF in the kit's TT table,
    # and is 22 sites wide against 19.
    set gate [$block findInst "u_producer_index.g_row\\\[$r\\\].u_row.u_clock_gate.u_icg"]
    if {$gate eq "NULL"} { error "place_index_array: no clock gate for row $r" }
    $gate swapMaster $icg
    $gate setOrient $o
    $gate setLocation [expr {$x0 + 8 * $pitch + 24 * $site_width}] $y
    $gate setPlacementStatus FIRM
    lappend cells $gate
  }
  puts "producer-index array: [llength $cells] cells from ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) um"
  return $cells
}

# The block stood 60 to 120 um into the spine and at y 75 to 150 um; the array is 48.2 x 69.1 um
# and starts 66 um east of the spine's west edge (the west slices' width).
set array_cells [place_index_array \
  [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster acp_slice] getWidth]] + 66}] 78]

# The read logic behind the array's flops, the and-or trees of the 16 bits, gathered at the
# middle rows of the array, where 5 x 5 um bins held 95 to 106% of their area in cells at
# placement in top route 4. Its cells get padding, which the legalizer keeps too: the
# combinational cells up to eight levels after the flops' outputs.
proc index_read_logic {array} {
  set seen [dict create]
  set front {}
  foreach inst $array {
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
  }
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
            || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $seen]
}
# The array's read selects come from 32 registers of the completion merge, each reaching 256
# and-or gates spread over the whole array (a low select in every group and column, a high one
# in every column of its group), and its 8 write address registers reach the rows' enable
# decode. Synthesis buffers them into trees of fanout 10 without knowing where the gates stand:
# in top route 7, 449 select nets each spanned about 100 um of the array (38.7 mm of
# half-perimeter in all), rooted at these registers on the array's west edge (x 223 to 229 um,
# y 113 to 126 um), where 200 of the routing stage's 357 markers lay. Those buffers go here,
# before global placement, so that repair_design after it buffers each net by location.
proc index_select_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  set front {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "u_completion_merge.index_read_\[lh\]*" $name]
        && ![string match "u_completion_merge.index_write_address*" $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
  }
  if {[llength $front] != 40} { error "index_select_buffers: [llength $front] select and address registers, 40 expected" }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name] || [string match HB* $name]} {
          lappend buffers [$inst getName]
        } elseif {![string match INV* $name]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $buffers]
}
set select_buffers [index_select_buffers]
# remove_buffers with no instance strips every buffer of the design
if {[llength $select_buffers] == 0} { error "index_select_buffers: no buffer found on the selects" }
remove_buffers {*}[lmap name $select_buffers {get_cells $name}]
puts "producer-index selects and write address: [llength $select_buffers] synthesis buffers removed"

set read_logic [index_read_logic $array_cells]
puts "producer-index read logic: [llength $read_logic] cells padded"
set_placement_padding -instances [lmap inst $read_logic {get_cells [$inst getName]}] -left 3 -right 3

# global placement
# Left to itself the placer spread cells over the slices, whose area it counts as partly free,
# and legalization then dragged them back up to 180 um. Every cell of the spine, the SRAMs and
# taps included, is fenced into the spine for this step. Timing- and routability-driven runs
# diverged (GPL-0305) with no snapshot to return to, so the placement is by wirelength.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine [odb::dbRegion_create $block spine]
set spine_west [[[ord::get_db] findMaster acp_slice] getWidth]
odb::dbBox_create $spine $spine_west [$core yMin] [expr {$spine_west + [ord::microns_to_dbu $::env(SPINE_WIDTH)]}] [$core yMax]
set members [odb::dbGroup_create $spine spine]
set in_array [dict create]
foreach inst $array_cells { dict set in_array $inst 1 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acp_slice" && ![dict exists $in_array $inst]} {
    $members addInst $inst
  }
}
# In top route 3 the placer stopped at its default 10% overflow, and that 10% stood in clumps;
# it runs on to 5%.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.05

# The fence goes again, because the legalizer could not seat a fenced flop in the full spine
# (DPL-0017) and only the spine has rows anyway.
odb::dbGroup_destroy $members
odb::dbRegion_destroy $spine
# the array's cells may move to legal sites from here on
foreach inst $array_cells {
  $inst setPlacementStatus PLACED
}

# scan chains
# Chains 16 to 18 take the clk flops and chain 19 the pclk ones, each stitched in a serpentine
# over 10 um bands. No chain may end on a synchronizer's first stage, whose output would then
# reach a port, so such a flop trades places with the one before it.
# Flops behind one clock gate stay together in their chain, so that few shift paths cross
# between gated and free branches of the tree, whose arrivals differ.
proc stitch_clock_chains {clock chains} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 10.0]
  set members [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {net insts} $members {
    set sum_x 0
    set sum_y 0
    set flops {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set row [expr {$y / $band}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set row [expr {$sum_y / [llength $insts] / $band}]
    set x [expr {$sum_x / [llength $insts]}]
    lappend groups [list $row [expr {$row % 2 ? -$x : $x}] [lmap flop $flops {lindex $flop 2}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set groups [lsort -integer -index 0 $groups]
  set flops [concat {*}[lmap group $groups {lindex $group 2}]]

  set total [llength $flops]
  set count [llength $chains]
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    set members [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    if {[string match *stage1_q* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the RTL ties the top's scan outputs low; the tie cell goes
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    set drivers [$tied getITerms]
    if {[llength $drivers] != 1} {
      error "scan_out\[$chain\] has [llength $drivers] cell pins on its net"
    }
    $out disconnect
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $tied
    $out connect $previous
    puts "scan chain $chain on $clock: [llength $members] flops"
  }
}

stitch_clock_chains clk {16 17 18}
stitch_clock_chains pclk {19}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
# In the full spine a few flops find no free site within the legalizer's default reach.
detailed_placement -max_displacement {100 50}

# setup repair on legal places
# The bus ports sit across a slice from their logic, on M6 wires that no buffer can break, so
# their buffers are sized here rather than after the tree. Legalizing first matters, because
# cells in the full spine move far from where global placement left them.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
global_connect
check_placement -verbose

# timing at SS, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_paths_by_module $reports/4_place_modules.rpt 5000

write_db $build/4_place.odb
