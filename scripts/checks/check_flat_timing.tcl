# Flat timing of the top with its four slices, setup and hold in one mode at one corner a session.
# Run by sta with CHECK_MODE, CHECK_CORNER, TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEF, CHECK_SDC
# (the mode's files in the order they are read) and CHECK_REPORT.
# The same slice SPEF is read into each of the four instances.
source [file dirname [info script]]/libraries.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "check-flat-timing $mode $corner"
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {reason} {
    puts "FAIL  $::label  $reason"
    exit 1
}

# inputs
set libraries [corner_libraries $corner]
if {[catch {
    set libraries [without_gate_condition $libraries \
        [file rootname $::env(CHECK_REPORT)]_libraries]
} message]} { fail "libraries: $message" }
set sdcs $::env(CHECK_SDC)
set inputs [concat $libraries [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)] $sdcs]
set missing {}
foreach file $inputs {
    if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} { fail "missing file [join $missing {, }]" }

# design
# Any error from here on ends the session as a failure, so a half-read design never reports a slack.
# The tools' messages while loading go to a log beside the report.
set report $::env(CHECK_REPORT)
file mkdir [file dirname $report]
set log [file rootname $report].log
sta::redirect_file_begin $log
set failed [catch {
    foreach library $libraries { read_liberty $library }
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design acp
    foreach slice $slices {
        if {[get_cells -quiet $slice/*] eq ""} { error "no instance $slice with cells in $::env(TOP_NETLIST)" }
    }

    read_spef $::env(TOP_SPEF)
    foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }

    # port budgets are taken from the propagated tree, as after clock tree synthesis
    set ::clock_tree_built 1
    foreach sdc $sdcs { read_sdc $sdc }
    set_propagated_clock [all_clocks]
} message]
sta::redirect_file_end
if {$failed} { fail "error while loading, see $log: $message" }

# annotation
# A driver with no load has no wire to extract (the dummy clock loads, a spare tie cell, unused
# input bits), so only drivers with a load count against the check.
proc load_count {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach other [get_pins -of_objects $net] {
        if {$other ne $pin} { incr count }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[sta::get_port_pin $port] ne $pin} { incr count }
    }
    return $count
}

sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set found ""
set partial ""
set names {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set found $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set partial $count
    } elseif {$found ne "" && $partial eq "" && [string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
if {$found eq "" || $partial eq "" || [llength $names] != $found} {
    fail "unparsed report_parasitic_annotation output: [string range $text 0 200]"
}
set unannotated {}
set dangling 0
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "unannotated driver $name not found in the design" }
    if {[load_count $pin]} { lappend unannotated $name } else { incr dangling }
}

# slack and worst paths
set output [open $report w]
puts $output "$found unannotated drivers, $dangling of them without a load\n$text"
close $output

sta::set_report_path_digits 1
set worst [dict create]
foreach {side check} {max setup min hold} {
    dict set worst $check [sta::worst_slack_cmd $side]
    if {[dict get $worst $check] > 1e20} { fail "no constrained $check path" }

    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
    sta::set_report_path_format end
    sta::report_path_ends $ends
    sta::set_report_path_format full_clock_expanded
    sta::redirect_file_append_begin $report
    sta::report_path_ends $ends
    sta::redirect_file_end
}

# insertion delay of clk at every register of both levels, which neither level's sign-off sees
# late arrival at slow and typical, early at fast
set side [dict get {slow max typical max fast min} $corner]
set edge [dict get {max late min early} $side]
set levels [dict create]
set unreached [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach slice $slices {
        if {[string match $slice/* $name]} { set level $slice }
    }
    # A clock pin that no rise of clk reaches has an infinite arrival, so it is counted apart from
    # the figures. In shift the registers behind the top's clock gates come out this way.
    set arrival [get_property $pin arrival_${side}_rise]
    if {abs($arrival) > 1e20} {
        dict incr unreached $level
        dict incr unreached all
        continue
    }
    dict lappend levels $level $arrival
    dict lappend levels all $arrival
}
if {![dict exists $levels all] && ![dict exists $unreached all]} { fail "no register clocked by clk" }
set lines {}
foreach level [concat top $slices all] {
    set missed 0
    if {[dict exists $unreached $level]} { set missed [dict get $unreached $level] }
    if {![dict exists $levels $level]} {
        if {!$missed} { fail "no register of clk in $level" }
        lappend lines [format "insertion  clk %-5s %-8s %6d registers, none reached by a rise of clk" $edge $level $missed]
        continue
    }
    set values [lsort -real [dict get $levels $level]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "insertion  clk %-5s %-8s %6d registers  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
        $edge $level [llength $values] $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    if {$missed} { append line ", $missed more reached by no rise of clk" }
    lappend lines $line
}
puts [join $lines \n]
set output [open $report a]
puts $output [join $lines \n]
close $output

set slacks {}
set problems {}
dict for {check slack} $worst {
    lappend slacks [format "worst %s slack %.1f ps" $check [sta::time_sta_ui $slack]]
    if {$slack < 0} { lappend problems "negative $check slack" }
}
if {[llength $unannotated] || $partial} {
    lappend problems "[llength $unannotated] unannotated drivers with a load (first [lindex $unannotated 0]) and $partial partially annotated"
}
set figure "[join $slacks {, }], [llength $unannotated] unannotated drivers with a load\
    ($dangling without a load), $partial partially annotated, paths in $report"
if {[llength $problems]} { fail "$figure; [join $problems {; }]" }
puts "PASS  $label  $figure"
