set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# the port at the root of a clock net, and whether a clock gate stands on the way
proc clock_source {net} {
  set gated 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list [lindex [$net getBTerms] 0] $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

proc is_flop_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [$master getName]]
    || [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the leaf, of {net x y} triples, whose buffer stands nearest x y, and its distance
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# producer-index row gates (flow/acp/pre_cts.tcl)
# Rows go in groups of 16, each on a BUFx12 beside its gates, driven from the leaf of the free
# clk register tree whose buffer stands nearest.
set clock_port [$block findBTerm clk]
set index_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [clock_source $net] port gated
  if {$port ne $clock_port || $gated} continue
  lappend index_leaves [list $net {*}[centre [[$driver getInst] getBBox]]]
}
if {![llength $index_leaves]} {
  error "no free leaf of the clk tree for the producer-index rows"
}
set groups [dict create]
foreach gate $::index_gates {
  regexp {g_row\\\[([0-9]+)\\\]} [$gate getName] -> row
  dict lappend groups [expr {$row / 16}] $gate
}
dict for {group gates} $groups {
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [centre [$gate getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $gates]}]
  set y [expr {$sum_y / [llength $gates]}]
  lassign [nearest_leaf $index_leaves $x $y] best best_distance
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_index_$group]
  set output [odb::dbNet_create $block clk_index_${group}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach gate $gates {
    [$gate findITerm CLK] connect $output
  }
  puts [format "producer-index rows %d to %d on %s, %.1f um from its buffer" [expr {$group * 16}] \
    [expr {$group * 16 + [llength $gates] - 1}] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Tapped at the nearest leaf, the rows' flops stood behind a leaf buffer, their group buffer and
# their gate: 0.50 to 0.54 ns at SS against 0.37 to 0.44 for the other clk registers in top route
# 6, which put the port registers 71 ps apart against the 62.5 ps limit. Each group buffer now
# moves up the free tree, to the net whose arrival brings the group's flops nearest the mean of
# the free tree's registers: a level up saves the delay of the buffer that drives the level below.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc driver_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
# mean arrival of the registers on the free tree's leaves, and of the rows' first flops
proc free_mean {leaves} {
  set sum 0
  set count 0
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {![is_flop_clock $iterm]} continue
      set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} { error "no registers on the free leaves of the clk tree" }
  return [expr {$sum / $count}]
}
proc index_mean {} {
  set block [ord::get_db_block]
  set sum 0
  foreach gate $::index_gates {
    set flop [$block findInst [string map {u_clock_gate.u_icg {q\[0\]$_DFF_P_}} [$gate getName]]]
    set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::index_gates]}]
}
estimate_parasitics -placement
set target [free_mean $index_leaves]
puts [format "producer-index rows on their leaves: flops at %.1f ps, the free registers at %.1f" [index_mean] $target]
set moves {}
dict for {group gates} $groups {
  set buffer [$block findInst clk_index_$group]
  set leaf [[$buffer findITerm A] getNet]
  set sum 0
  foreach gate $gates {
    set flop [$block findInst [string map {u_clock_gate.u_icg {q\[0\]$_DFF_P_}} [$gate getName]]]
    if {$flop eq "NULL"} { error "no first flop beside [$gate getName]" }
    set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  set behind [expr {$sum / [llength $gates] - [driver_arrival [net_driver $leaf]]}]
  # the leaf and the nets above it, up to the first net driven by a port or a gate
  set best $leaf
  set best_error [expr {abs([driver_arrival [net_driver $leaf]] + $behind - $target)}]
  set net $leaf
  set level 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set up [net_driver $net]
    if {$up eq "" || ![string match BUF* [[[$up getInst] getMaster] getName]]} break
    incr level
    set error [expr {abs([driver_arrival $up] + $behind - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_level $level
    }
  }
  if {$best ne $leaf} {
    [$buffer findITerm A] connect $best
    lappend moves $group
    puts [format "producer-index group %d: %d levels up, on %s, %.1f ps from the free registers' mean" \
      $group $best_level [$best getName] $best_error]
  } else {
    puts [format "producer-index group %d stays on its leaf, %.1f ps from the free registers' mean" \
      $group $best_error]
  }
}
estimate_parasitics -placement
puts [format "producer-index rows: %d groups moved up, their flops at %.1f ps, the free registers at %.1f" \
  [llength $moves] [index_mean] [free_mean $index_leaves]]

# leaf nets of the free clk register tree, and the mean arrival of all clk registers
set clock_port [$block findBTerm clk]
set leaves {}
set ::register_pins {}
foreach net [$block getNets] {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} { lappend flops $iterm }
  }
  if {![llength $flops]} continue
  lassign [clock_source $net] port gated
  if {$port ne $clock_port} continue
  foreach iterm $flops {
    lappend ::register_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$gated || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend leaves [list $net {*}[centre [[$driver getInst] getBBox]]]
}
puts [format "clk registers: %d, %d free leaf nets" [llength $::register_pins] [llength $leaves]]

# SRAM clock pins
# Each SRAM takes the leaf net whose buffer stands nearest its clock pin.
foreach iterm $::macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "acp_slice"} continue
  lassign [centre [$iterm getBBox]] x y
  lassign [nearest_leaf $leaves $x $y] best best_distance
  $iterm connect $best
  puts [format "%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# slice trunk
# The slices' clock pins are fed by a trunk of their own: a driver at the clock port, one in the
# spine's centre and one towards each pair of slices. A chain of small buffers at the port then
# delays whichever of the two trees is early, until the slices' port registers, behind the
# latency that the slow view's session measured (flow/acp/slice_views.tcl), meet the top's
# registers.
set model [lsearch -inline -glob $::env(SLOW_LIB_FILES) *acp_slice_slow.lib]
set latency_file [file rootname $model].latency
if {![file exists $latency_file]} {
  error "no port register latency beside $model"
}
set file [open $latency_file]
set text [read $file]
close $file
if {![regexp {port_register_latency\s+([0-9.]+)} $text -> ::slice_insertion]} {
  error "no port_register_latency in $latency_file"
}
puts [format "slice port register latency %.1f ps" $::slice_insertion]

proc add_buffer {name master input x y {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set ::clock_net [[$block findBTerm clk] getNet]
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] ::port_x ::port_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set step [expr {2 * $dbu}]
set ::port_y [expr {$::port_y - $step}]

set trunk [add_buffer clk_trunk BUFx12_ASAP7_75t_L $::clock_net $::port_x $::port_y]
set spine [add_buffer clk_trunk_centre BUFx12_ASAP7_75t_L [[$trunk findITerm Y] getNet] $centre_x $centre_y]
set slices {}
foreach iterm $::macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "acp_slice"} { lappend slices $iterm }
}
set spine_half [expr {3 * $dbu}]
foreach side {west east} {
  set pins {}
  set edge_x 0
  foreach iterm $slices {
    lassign [centre [$iterm getBBox]] x y
    if {($side eq "west") != ($x < $centre_x)} continue
    lappend pins $iterm
    set edge_x $x
  }
  set x [expr {$side eq "west" ? $edge_x + $spine_half : $edge_x - $spine_half}]
  set driver [add_buffer clk_trunk_$side BUFx12_ASAP7_75t_L [[$spine findITerm Y] getNet] $x $centre_y]
  foreach iterm $pins {
    $iterm connect [[$driver findITerm Y] getNet]
  }
}

proc mean_arrival {pins} {
  set sum 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::slice_pins {}
foreach iterm $slices {
  lappend ::slice_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# the early tree's loads on the port net move behind the chain
proc delay_tree {early chain} {
  set link [odb::dbNet_create [ord::get_db_block] clk_delay${chain}_clk]
  $link setSigType CLOCK
  foreach iterm [$::clock_net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] getName] eq "clk_trunk") == ($early eq "slices")} {
      $iterm connect $link
    }
  }
  return [add_buffer clk_delay$chain BUFx2_ASAP7_75t_L $::clock_net $::port_x $::port_y $link]
}

proc trunk_skew {} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $::slice_pins] + $::slice_insertion - [mean_arrival $::register_pins]}]
}

# Each step tries the buffer sizes in turn and keeps the one that leaves the least skew.
set skew [trunk_skew]
set early [expr {$skew < 0 ? "slices" : "registers"}]
set chain 0
while {$chain < 8} {
  puts [format "chain %d: slices' registers %+.1f ps from the top's" $chain $skew]
  set delay [delay_tree $early $chain]
  set best ""
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
    $delay swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    set trial [trunk_skew]
    if {$best eq "" || abs($trial) < abs($best_skew)} {
      set best $size
      set best_skew $trial
    }
  }
  if {abs($best_skew) >= abs($skew)} {
    set link [[$delay findITerm Y] getNet]
    foreach iterm [$link getITerms] {
      if {$iterm ne [$delay findITerm Y]} { $iterm connect $::clock_net }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $link
    break
  }
  $delay swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_L]
  set skew [trunk_skew]
  incr chain
}
puts [format "clock trunk: %d delay buffers ahead of the %s, slices' registers %+.1f ps from the top's" \
  $chain $early $skew]

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/acp/hold_classes.tcl
report_hold_classes "after the tree" 10
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_classes "after repair" 0
report_worst_slack -max
report_worst_slack -min
