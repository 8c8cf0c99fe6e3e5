source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(CHECK_MODE)
set problems 0
set report [open $::env(CHECK_REPORT) w]

proc finding {check lines} {
  global problems report
  set lines [string trim $lines]
  if {$lines eq ""} {
    puts $report "pass  $check"
    return
  }
  incr problems
  puts $report "FAIL  $check"
  foreach line [split $lines \n] {
    puts $report "      $line"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints that match nothing, or that the reader refused
set sdc_log ""
foreach sdc $::env(CHECK_SDC) {
  tee -variable log -quiet [list read_sdc $sdc]
  append sdc_log $log
}
set refused {}
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend refused $line
  }
}
finding "$mode: SDC objects all found" [join $refused \n]

# unconstrained endpoints, unclocked registers, loops
proc setup_findings {} {
  tee -variable setup -quiet {check_setup -verbose}
  set other {}
  set endpoints {}
  set in_list 0
  foreach line [split $setup \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set in_list 1
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $in_list} {
      lappend endpoints $pin
    } elseif {[string trim $line] ne ""} {
      set in_list 0
      lappend other $line
    }
  }
  return [list $other $endpoints]
}
lassign [setup_findings] other unconstrained

# An endpoint that only a false path from or to a port leaves unconstrained
# (scan_in into the first SI of a chain in func) is excused: such exceptions
# carry their reasons in the SDC. The rest must be constrained.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]
lassign [setup_findings] ignored still
foreach pin $unconstrained {
  if {$pin ni $still} {
    puts $report "note  $mode: $pin is cut by a port false path"
  }
}
finding "$mode: check_setup" [join [concat $other $still] \n]

if {$::env(CHECK_LAYOUT)} {
  # legal placement
  if {[catch {tee -variable placement -quiet {check_placement -verbose}} error]} {
    append placement \n $error
  }
  finding "placement legal" $placement

  # macros: placed, fixed in place, inside the core, apart, on the grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  set macro_faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend macro_faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend macro_faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend macro_faults "no macro found"
  }
  finding "macros legal" [join $macro_faults \n]

  # every supply pin on a grid that reaches the block pins
  foreach net {VDD VSS} {
    set grid_log ""
    if {[catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} error]} {
      append grid_log \n $error
    }
    set unconnected {}
    foreach line [split $grid_log \n] {
      if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend unconnected $line
      }
    }
    finding "$net grid connected" [join $unconnected \n]
  }
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  finding "supply pins on a net" [join [lrange $floating 0 20] \n]
}

close $report
puts "check_place $mode: $problems failed, see $::env(CHECK_REPORT)"
if {$problems} {
  exit 1
}
