# Timing on extracted nets and its slew violators, for the ECO stages (flow/common/eco.tcl, flow/common/hold_vt.tcl).
# extract_parasitics alone leaves the timer on wire-load models (EST-0027): on the slice's run 3
# the ECO read +334 ps of setup and no slew over the limit where sign-off read -2.2 ps and 38
# pins. The extracted nets go through a SPEF into every corner, as in the flow's final report.
# The extraction runs on a written database in a process of its own (flow/common/extract.tcl):
# run in this process, it rewrites the wires of the database that the stage writes, and on
# slice run 3 that left 8,280 V1 enclosure and 5,897 corner-spacing markers.
# The SDC is read between two readings of the SPEF, as sign-off does: its port delays follow
# registers' clock arrivals (at_mean_arrival), which are then those of the extracted nets, and
# the second reading times the SDC's port loads again.
proc extracted_timing {sdc odb spef} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  file delete -force $spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_splash \
    $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "no SPEF from the extraction of $odb" }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$sdc ne ""} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# Pins over the slew limit, from report_check_types on the extracted nets, as {pin slew} pairs.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $found
}
