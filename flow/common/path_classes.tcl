# Worst setup path of each named class of paths, as one table. A stage's script sources
# this file after it has read its database, constraints and parasitics, and calls
# report_path_classes with a file name and a list of {name from to} triples, where from
# and to are lists of objects or empty. A class that matches no path is reported as such,
# and the table ends with the count of classes without a path.
proc path_class_objects {spec} {
  if {$spec eq ""} {
    return {}
  }
  return [eval $spec]
}

proc report_path_classes {file classes} {
  set out [open $file w]
  puts $out [format "%-34s %10s  %-44s %s" class slack_ps startpoint endpoint]
  set missing 0
  foreach class $classes {
    lassign $class name from to
    set args {}
    set from_objects [path_class_objects $from]
    set to_objects [path_class_objects $to]
    if {$from ne ""} {
      lappend args -from $from_objects
    }
    if {$to ne ""} {
      lappend args -to $to_objects
    }
    set paths {}
    if {($from eq "" || [llength $from_objects]) && ($to eq "" || [llength $to_objects])} {
      set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    }
    if {![llength $paths]} {
      puts $out [format "%-34s %10s  %s" $name "none" "no path matches"]
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-34s %10.1f  %-44s %s" $name $slack $start $end]
  }
  puts $out "classes without a path: $missing"
  close $out
  puts "path_classes: [llength $classes] classes written to $file, $missing without a path"
}
