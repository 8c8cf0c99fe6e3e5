# The sign-off modes' threshold-voltage ECO on a routed database: each job (flow/common/mode_vt.tcl)
# times one mode at one corner in a process of its own, as sign-off does, and swaps cells for
# their threshold-voltage twins; the next job starts from the database that the last one wrote.
# Last, every mode is timed at both corners on the written database, for the stage's report.
# No cell moves and no wire changes, so the SPEF extracted once serves every job.
#
# Settings: MODE_VT_INPUT (the database's stem in RESULTS_DIR), MODE_VT_JOBS (a list of
# mode:corner:check:margin, corner slow or fast, margin in ps), MODE_VT_SDC_<mode> (each mode's
# constraints), MODE_VT_GUARD (ps), MODE_VT_SLEW_LIMIT (ps), MODE_VT_REPORTS.
foreach name {MODE_VT_INPUT MODE_VT_JOBS MODE_VT_GUARD MODE_VT_SLEW_LIMIT MODE_VT_REPORTS
              SLOW_LIB_FILES FAST_LIB_FILES RESULTS_DIR RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "mode_vt_stage: $name is not set" }
}
set results $::env(RESULTS_DIR)
set reports $::env(MODE_VT_REPORTS)
file mkdir $reports
set input $results/$::env(MODE_VT_INPUT).odb
set spef $results/5_vt_extracted.spef
file delete -force $spef
exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_splash \
  $::env(PROJECT_ROOT)/flow/common/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} { error "mode_vt_stage: no SPEF from the extraction of $input" }

set swaps $reports/mode_vt_swaps.txt
set file [open $swaps w]
puts $file "# cell, master before, master after, direction, job (flow/common/mode_vt.tcl)"
close $file

# The kit's clock gates (ICGx*) carry a clock arc only "when (ENA) + (!ENA * SE)", so OpenSTA
# passes no rising edge through a gate whose ENA or SE is held at 1 by case analysis, and the
# registers behind it go untimed: in the shift mode (test_mode at 1) the producer-index rows'
# scan inputs had no hold check, and the stage missed sign-off's -0.19 ps at scan_in[18]. The
# jobs read copies of the sequential libraries without that condition, written here.
set lib_copies $results/mode_vt_libs
file mkdir $lib_copies
foreach corner {slow fast} {
  set libs {}
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set file [open $lib rb]
    set text [read $file]
    close $file
    if {[string match *.gz $lib]} { set text [zlib gunzip $text] }
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {$count == 0} { error "mode_vt_stage: no clock gate condition found in $lib" }
    set copy $lib_copies/[file rootname [file tail $lib]]
    if {![string match *.gz $lib]} { set copy $lib_copies/[file tail $lib] }
    set file [open $copy wb]
    puts -nonewline $file $text
    close $file
    puts "mode_vt_stage: [file tail $copy]: $count clock gate conditions taken out"
    lappend libs $copy
  }
  set ::corner_libs($corner) $libs
}

proc run_job {name in out corner sdc check margin} {
  set libs $::corner_libs($corner)
  exec env MODE_VT_IN=$in MODE_VT_OUT=$out MODE_VT_SPEF=$::spef MODE_VT_LIBS=$libs \
    MODE_VT_SDC=$sdc MODE_VT_CHECK=$check MODE_VT_MARGIN=$margin \
    MODE_VT_GUARD=$::env(MODE_VT_GUARD) MODE_VT_SLEW_LIMIT=$::env(MODE_VT_SLEW_LIMIT) \
    MODE_VT_SWAPS=$::swaps MODE_VT_NAME=$name \
    $::env(OPENROAD_EXE) -exit -no_splash -threads 1 $::env(PROJECT_ROOT)/flow/common/mode_vt.tcl \
    >@ stdout 2>@ stderr
  if {![file exists $out]} { error "mode_vt_stage: job $name wrote no database" }
}

set current $input
set index 0
foreach job $::env(MODE_VT_JOBS) {
  lassign [split $job :] mode corner check margin
  if {![info exists ::env(MODE_VT_SDC_$mode)]} { error "mode_vt_stage: MODE_VT_SDC_$mode is not set" }
  if {$corner ni {slow fast}} { error "mode_vt_stage: corner '$corner' in job $job" }
  incr index
  set out $results/5_vt_job$index.odb
  file delete -force $out
  run_job $job $current $out $corner $::env(MODE_VT_SDC_$mode) $check $margin
  set current $out
}
file copy -force $current $results/5_vt.odb

# the written database timed in every mode given a MODE_VT_SDC_<mode> at both corners, with no
# swap (a margin of -1e9)
set modes {}
foreach name [lsort [array names ::env MODE_VT_SDC_*]] {
  lappend modes [string range $name [string length MODE_VT_SDC_] end]
}
foreach mode $modes {
  foreach corner {slow fast} {
    set out $results/5_vt_timed.odb
    run_job $mode:$corner:report $current $out $corner $::env(MODE_VT_SDC_$mode) setup -1e9
    file delete -force $out
  }
}
