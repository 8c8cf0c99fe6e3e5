# Scan flops are swapped in and stitched here by odb rather than by
# execute_dft_plan, which takes falling-edge flops for rising ones and
# adds no lockup latch.

proc scan_master {name} {
  # DFFHQNxN_ASAP7_75t_V -> SDFHxN_ASAP7_75t_V; both have only QN
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster "SDFH${drive}_${flavor}"]
  if {$master eq "NULL"} {
    error "no scan twin for $name"
  }
  return $master
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Replace every DFFHQN flop by its SDFH twin, with SE on scan_enable.
# Flops whose names match a pattern in skip stay as they are.
proc swap_scan_flops {scan_enable {skip {}}} {
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq ""} continue
    set name [$inst getName]
    set held 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set held 1 }
    }
    if {$held} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept"
  return $swapped
}

# Stitch every SDFH flop into count chains, from scan_in[i] to scan_out[i].
# Flops are ordered in a serpentine over horizontal bands of band_um (lsort
# is a stable merge sort, so the second sort keeps the first order), and
# the order is cut into chains of equal length, so each chain is one area.
proc stitch_scan_chains {count {band_um 10.0}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "only $total scan flops for $count chains"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [port_net $block "scan_in\[$chain\]"]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $flops $i 3]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the RTL ties scan_out low; drop that driver and take the chain's end
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts "scan chain $chain: [expr {$last - $first + 1}] flops"
  }
}
