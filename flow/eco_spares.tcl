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
set route_limits {}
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
    route_limit {
      lappend route_limits [lrange $words 1 3]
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
write_def $stage_dir/patched.def
set file [open $stage_dir/touched.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# the router moves wires of other nets to make way, so every other net is held as special wiring of
# the same shapes while the touched nets are routed, and only their wires are taken from this session
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco: [$net getName] has a via that the technology lacks"
      }
      set box [$shape getBox]
      odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held"
foreach limit $route_limits {
  lassign $limit name layers length
  set_net_routing -layers $layers -max_length $length [get_nets [plain_name [[find_net $name] getName]]]
}
global_route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $stage_dir/drc.rpt
write_def $stage_dir/routed.def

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
if {$changed || [llength [$block getInsts]] != [dict size $released]} {
  error "eco: $changed cells added, changed or moved"
}
