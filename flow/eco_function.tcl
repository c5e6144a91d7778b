source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

read_db $build_dir/final/mlw.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build_dir/eco_function
set swap_map [dict create {*}$scan_swap]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# released fillers, put back after the new cells are placed wherever none of these lands on them
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set released_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend released_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
set released_status [dict create]
set released_masters [dict create]
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  dict set released_masters [$inst getName] [[$inst getMaster] getName]
  dict set released_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# database edits written by flow/eco_cones.py
set added_cells {}
set added_flops {}
set touched_nets [dict create]
set cut_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set net [find_net $name]
    $iterm connect $net
    touch $net
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# brackets in a name are stored escaped, as the netlist reader stores the released names; a name
# with bare brackets reads as a bus bit in the parasitics and leaves its pins unannotated
proc instance_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [instance_name $name]]
  connect_pins $inst $pins
  lappend ::added_cells $inst
}

# a new flop is made as its scan twin, as the floorplan's swap does
proc eco_flop {name master pins} {
  regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_.*)$} $master -> base suffix
  set twin [dict get $::swap_map $base]$suffix
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $twin] [instance_name $name]]
  connect_pins $inst $pins
  lappend ::added_cells $inst
  lappend ::added_flops $inst
}

proc eco_rewire {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set ::cut_nets [$old getName] $old
  touch $old
  $iterm connect [find_net $net_name]
  touch [find_net $net_name]
}

source $stage_dir/edits.tcl
set added_names [lmap inst $added_cells {$inst getName}]
puts "eco: [llength $added_cells] cells added, [llength $added_flops] of them flops"

# gates left driving nothing are taken out, and then those that only fed them
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending [dict keys $cut_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [readers $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [readers [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
      lappend inputs $input_net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched_nets [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input_net $inputs {
    touch $input_net
    lappend pending [$input_net getName]
  }
}
puts "eco: [llength $removed] cells removed"
foreach line [lsort $removed] {
  puts "  removed $line"
}

# new cells start at the mean of what they connect to, and are then legalized with every released cell held
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hold_released {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_status $name] && [dict get $::released_status $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

proc place_new_cells {} {
  hold_released LOCKED
  detailed_placement
  hold_released PLACED
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others $other
        }
      }
      # on a large released net only its driver counts
      if {[llength $others] > 8 && [$iterm isInputSignal]} {
        set others [list [net_driver $net]]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {[dict exists $released_status [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
place_new_cells

# clock: core_clk leaves that have room, away from the TX lane branches and their launch flops
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match tx_lane* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } else {
      set leaf 0
    }
    foreach pattern $tx_launch_flops {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
  }
  if {$leaf && $sinks > 0 && [clock_root $net] eq "core_clk"} {
    set points [lmap iterm [$net getITerms] {center [$iterm getInst]}]
    dict set leaves [$net getName] [list $net $sinks 0 $points]
  }
}
set fanouts [lsort -integer [lmap {name leaf} $leaves {lindex $leaf 1}]]
set usual_fanout [lindex $fanouts [expr {[llength $fanouts] / 2}]]
puts "eco: [dict size $leaves] core_clk leaves, usual fanout $usual_fanout"

# a flop joins the leaf whose nearest pin is closest, among leaves below the usual fanout, and each leaf
# takes at most two; the flop then moves next to that pin, because a long leaf wire would move the
# clock of every released sink on the leaf, while the data paths are new and can be repaired
set leaf_additions 2
set clocked {}
foreach flop $added_flops {
  lassign [center $flop] x y
  set best ""
  foreach {name leaf} $leaves {
    lassign $leaf net sinks added points
    if {$sinks >= $usual_fanout || $added >= $leaf_additions} {
      continue
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
        set best_point $point
      }
    }
  }
  if {$best eq ""} {
    error "eco: no core_clk leaf with room for [$flop getName]"
  }
  $flop setLocation {*}$best_point
  lassign [dict get $leaves $best] net sinks added points
  [$flop findITerm CLK] connect $net
  touch $net
  dict set leaves $best [list $net [expr {$sinks + 1}] [expr {$added + 1}] [concat $points [list $best_point]]]
  lappend clocked [format "%s on %s (fanout %d, moved %.1f um to its nearest pin)" [$flop getName] $best [expr {$sinks + 1}] \
    [expr {double($best_distance) / $dbu}]]
}
place_new_cells

# scan enable from the nearest buffer of the scan_en tree
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend enable_nets [list [$output getNet] {*}[center $inst]]
      lappend pending [$output getNet]
    }
  }
}
foreach flop $added_flops {
  lassign [center $flop] x y
  set best ""
  foreach entry $enable_nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
  touch $best
}

# scan in: the new flops are threaded into the core_clk chain link that they lengthen least
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

set links {}
set chain 0
dict for {port count} $scan_chains {
  for {set slab 0} {$slab < $count} {incr slab} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    while {[set si [scan_next $net]] ne "NULL"} {
      set flop [$si getInst]
      if {$port eq "core_clk" && $previous ne "" && [$si getNet] eq [[$previous findITerm QN] getNet]} {
        lappend links [list $chain $previous $flop]
      }
      set previous $flop
      set net [[$flop findITerm QN] getNet]
    }
    incr chain
  }
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the new flops in a path by nearest neighbour, from the one furthest west
set remaining [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $added_flops]
set path [list [lindex $remaining 0]]
set remaining [lrange $remaining 1 end]
while {[llength $remaining]} {
  set last [lindex $path end]
  set nearest [lindex [lsort -integer -index 1 [lmap flop $remaining {list $flop [distance $last $flop]}]] 0 0]
  lappend path $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}
set best ""
foreach link $links {
  lassign $link chain from to
  foreach order [list $path [lreverse $path]] {
    set cost [expr {[distance $from [lindex $order 0]] + [distance [lindex $order end] $to] - [distance $from $to]}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $chain $from $to $order]
      set best_cost $cost
    }
  }
}
lassign $best chain from to order
set previous_net [[$from findITerm QN] getNet]
[$to findITerm SI] disconnect
foreach flop $order {
  [$flop findITerm SI] connect $previous_net
  touch $previous_net
  set previous_net [[$flop findITerm QN] getNet]
}
[$to findITerm SI] connect $previous_net
touch $previous_net
puts "eco: [llength $order] flops threaded into chain $chain between [$from getName] and [$to getName]"
set scan_capture $to
global_connect

# timing: only the new paths are repaired, so every released cell and every net that the edits left
# alone is held; clock nets stay as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {(![dict exists $touched_nets [$net getName]] || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held for repair"
# the new paths keep more in hand than the flow asks, so that none of them sets the block's worst slack
set setup_margin 20.0
set hold_margin 10.0

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# the nets of every cell that a repair added or resized
proc repaired_nets {before} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

set rerouted [dict create]
proc route_nets {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # a clock leaf keeps its wires and only gains the branch to its new sink, so that the released
    # sinks on it keep their clock
    if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::stage_dir/drc.rpt
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::stage_dir/$name.spef
  }
}

# the new scan links join flops on different leaves with no logic between them, and the sign-off
# timing reads such hold paths up to 25 ps tighter than this session does, so the clock pins at their
# ends take that much on top of the SDC's 8 ps of hold uncertainty while repair runs
set link_clock_pins [lmap flop [concat $added_flops [list $scan_capture]] {
  get_pins [plain_name [$flop getName]]/CLK
}]
set_clock_uncertainty -hold [expr {8.0 + 25.0}] $link_clock_pins

# first round on placement estimates, then the nets of every new or changed pin are routed; released
# cells stay locked in place until the rows are filled
proc place_new_cells {} {
  detailed_placement
}
hold_released LOCKED
estimate_parasitics -placement
set before [snapshot]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
place_new_cells
check_placement -verbose
route_nets [concat [dict keys $touched_nets] [repaired_nets $before]]

# second round on the extracted wires, for what the estimates missed
read_extraction repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set before [snapshot]
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
set changed [repaired_nets $before]
if {[llength $changed]} {
  place_new_cells
  check_placement -verbose
}
route_nets $changed

# every cell that the release lacks: the copied cones, the new flops and what repair added
set patched_names [dict create]
foreach name $added_names {
  dict set patched_names $name 1
}
set new_cells {}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]]} {
    lappend new_cells $inst
    if {![dict exists $patched_names [$inst getName]]} {
      lappend repaired $inst
    }
  }
}

unset_clock_uncertainty -hold $link_clock_pins

# released cells are free again; none may have changed or moved
hold_released PLACED
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set resized {}
set moved {}
set occupied $new_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_masters $name]} {
    continue
  }
  if {[dict get $released_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[dict get $released_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name [dict get $released_places $name] -> [$inst getLocation] [$inst getOrient]"
    lappend occupied $inst
  }
}
foreach line $moved {
  puts "eco: moved $line"
}

# released fillers go back where no new cell stands, and the rest of the rows are filled anew
set new_boxes [dict create]
foreach inst $occupied {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set lost_fillers {}
foreach filler $released_fillers {
  lassign $filler name master x y orient status
  set width [[[ord::get_db] findMaster $master] getWidth]
  set overlaps 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span x_min x_max
      if {$x < $x_max && $x + $width > $x_min} {
        set overlaps 1
      }
    }
  }
  if {$overlaps} {
    lappend lost_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

puts "eco: cells added [llength $new_cells] ([expr {[llength $new_cells] - [llength $repaired]}] from the patched netlist,\
  [llength $repaired] by repair)"
puts "eco: cells removed [llength $removed], cells resized [llength $resized], cells moved [llength $moved],\
  fillers taken out [llength $lost_fillers]"
puts "eco: nets rerouted [dict size $rerouted]"
foreach line $clocked {
  puts "eco: clock $line"
}

write_db $stage_dir/mlw.odb
write_def $stage_dir/mlw.def
write_verilog $stage_dir/mlw.v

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
