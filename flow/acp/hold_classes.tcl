# hold endpoints by class
# Counts the endpoints under a hold margin and the worst slack in each class, from the worst
# path to each endpoint: from an input port, into a slice, out of a slice, into a scan input,
# to an output port, or between the spine's own registers.
proc report_hold_classes {label margin} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set classes {input_port top_to_slice slice_to_top scan_shift output_port spine}
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
  }
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[llength [get_ports -quiet $from]]} {
      set class input_port
    } elseif {[regexp {^u_slice[0-9]+/} $to]} {
      set class top_to_slice
    } elseif {[regexp {^u_slice[0-9]+/} $from]} {
      set class slice_to_top
    } elseif {[llength [get_ports -quiet $to]]} {
      set class output_port
    } elseif {[regexp {/SI$} $to]} {
      set class scan_shift
    } else {
      set class spine
    }
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
  }
  puts "hold classes $label: [llength $paths] endpoints under $margin ps"
  foreach class $classes {
    set figure [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts [format "  %-13s %6d endpoints, worst %s ps" $class $count($class) $figure]
  }
}
