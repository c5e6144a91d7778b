source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

# metal-only ECO: the released database keeps every cell, filler and place; spare cells are wired in
# by the edits of flow/spare_eco.py, and only the nets that the edits touch are routed again
read_db $::env(ECO_SOURCE)/mlw.odb
set block [ord::get_db_block]
set stage_dir $build_dir/final
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# edits
set touched [dict create]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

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

# spare gates are dont_touch, which the database's connect refuses, so the mark is lifted for the edit
proc move_pin {cell pin net_name} {
  set inst [find_cell $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $cell has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getSigType] eq "CLOCK"} {
      error "eco: $cell/$pin is on clock net [$old getName]"
    }
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $held
}

set edits 0
set file [open $build_dir/eco_spares/edits.tcl]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare_net {
      odb::dbNet_create $block [lindex $words 1]
      dict set touched [lindex $words 1] 1
    }
    spare_pin -
    spare_rewire {
      move_pin [lindex $words 1] [lindex $words 2] [lindex $words 3]
    }
    default {
      error "eco: unknown edit $line"
    }
  }
  incr edits
}
close $file
puts "eco: $edits edits, [dict size $touched] nets touched"

# no clock net may be touched; the rest lose their wires and are routed again
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc.rpt
global_connect

# nothing of the base layers may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "eco: added $name"
    incr changed
  } elseif {[dict get $released $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: changed $name [dict get $released $name]"
    incr changed
  }
}
if {$changed || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $released]} {
  error "eco: $changed cells added, changed or moved"
}

write_db $stage_dir/mlw.odb
write_def $stage_dir/mlw.def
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
