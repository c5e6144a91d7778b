source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

# the patched layout with the touched nets' new wires spliced in
set stage_dir $build_dir/final
read_def $stage_dir/mlw.def
set block [ord::get_db_block]
set touched [dict create]
set file [open $stage_dir/touched.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

puts "eco: wiring faults [check_wiring]"
write_db $stage_dir/mlw.odb
write_verilog $stage_dir/mlw.v

# timing on the extracted wires, both corners from the one set of rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/mlw.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/mlw.spef
}
source flow/report_units.tcl
foreach corner {ss ff} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "eco: worst %s at %s %.1f ps at %s" $check $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
# every path through a touched net, at its worst corner for setup and hold
set worst_setup ""
set worst_hold ""
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
    continue
  }
  set pin [get_pins [plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  foreach {delay corner} {max ss min ff} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set line [format "%s at %s %.1f ps through %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack \
      $name [get_full_name [get_property $path endpoint]]]
    puts "eco: $line"
    if {$delay eq "max" && ($worst_setup eq "" || $slack < [lindex $worst_setup 0])} {
      set worst_setup [list $slack $line]
    }
    if {$delay eq "min" && ($worst_hold eq "" || $slack < [lindex $worst_hold 0])} {
      set worst_hold [list $slack $line]
    }
  }
}
puts "eco: worst of the touched nets, [lindex $worst_setup 1]"
puts "eco: worst of the touched nets, [lindex $worst_hold 1]"

# the new nets drive long wires from small spare cells, so the slew limits are checked here as well
set slew_violations [sta::max_slew_violation_count]
puts "eco: slew violations $slew_violations"
if {$slew_violations > 0} {
  report_check_types -max_slew -violators
  error "eco: $slew_violations pins over their slew limit"
}
