# worst setup slack by clock and by unit; a unit is the top-level instance that holds the endpoint

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return "ports"
  }
  if {[string match gen_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set clock_wns [dict create]
set clock_tns [dict create]
set clock_failing [dict create]
set unit_wns [dict create]
set unit_tns [dict create]
set unit_failing [dict create]
set unit_path [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set clock [get_property $path_end endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set unit [unit_of $endpoint]
  foreach {key wns tns failing} [list $clock clock_wns clock_tns clock_failing $unit unit_wns unit_tns unit_failing] {
    if {![dict exists [set $wns] $key] || $slack < [dict get [set $wns] $key]} {
      dict set $wns $key $slack
      if {$wns eq "unit_wns"} {
        dict set unit_path $key [list $startpoint $endpoint [unit_of $startpoint]]
      }
    }
    if {![dict exists [set $tns] $key]} {
      dict set $tns $key 0.0
      dict set $failing $key 0
    }
    if {$slack < 0} {
      dict set $tns $key [expr {[dict get [set $tns] $key] + $slack}]
      dict incr $failing $key
    }
  }
}

set report [open $stage_dir/timing_units.rpt w]
puts $report "setup at the slow corner, ps\n"
puts $report [format "%-12s %9s %12s %8s" clock WNS TNS failing]
foreach clock [lsort [dict keys $clock_wns]] {
  puts $report [format "%-12s %9.1f %12.1f %8d" $clock [dict get $clock_wns $clock] [dict get $clock_tns $clock] [dict get $clock_failing $clock]]
}
puts $report ""
puts $report [format "%-22s %9s %12s %8s  %s" unit WNS TNS failing "worst path (start unit: start -> end)"]
foreach unit [lsort -command {apply {{a b} {upvar unit_wns wns; expr {[dict get $wns $a] < [dict get $wns $b] ? -1 : 1}}}} [dict keys $unit_wns]] {
  lassign [dict get $unit_path $unit] startpoint endpoint start_unit
  puts $report [format "%-22s %9.1f %12.1f %8d  %s: %s -> %s" $unit [dict get $unit_wns $unit] [dict get $unit_tns $unit] \
    [dict get $unit_failing $unit] $start_unit $startpoint $endpoint]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/timing_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $stage_dir/timing_paths.rpt
report_wns -digits 1
report_tns -digits 1
puts [read [open $stage_dir/timing_units.rpt]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_tree_slew
}
