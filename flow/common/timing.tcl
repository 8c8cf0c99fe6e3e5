proc module_of {pin} {
  # u_context_pipeline.c3_q[5]$_DFF_P_/CLK -> u_context_pipeline
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

# The worst setup endpoints, counted and ranked by the modules that start
# and end each path, for the RTL owners of those modules.
proc report_paths_by_module {file count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set groups {}
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set key "[module_of [get_property $end startpoint]] -> [module_of $endpoint]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0 $slack [get_full_name $endpoint]]
    }
    lassign [dict get $groups $key] paths failing worst example
    if {$slack < 0} {
      incr failing
    }
    dict set groups $key [list [incr paths] $failing $worst $example]
  }

  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  set out [open $file w]
  puts $out [format "%-50s %6s %8s %9s  %s" "start -> end module" paths failing "worst ps" "worst endpoint"]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row key paths failing worst example
    puts $out [format "%-50s %6d %8d %9.1f  %s" $key $paths $failing $worst $example]
  }
  puts $out "\nthe [llength $ends] worst setup endpoints, one path each"
  close $out
}
