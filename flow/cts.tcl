source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

read_db $build_dir/place/mlw.odb
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_period [get_property [get_clocks core_clk] period]

# trees of every clock; estimates take clock wires on M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
estimate_parasitics -placement

# a trunk net of the clocks in trunk_repeat_clocks whose one load lies farther than trunk_segment from
# its driver gets a repeater at the middle, because its wire alone sets the far slew once routed
proc repeat_trunk {port} {
  set block [ord::get_db_block]
  set repeated 0
  set level [list [[$block findBTerm $port] getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set driver [net_driver $net]
      if {[llength $loads] == 1 && $driver ne "NULL" && [$driver getInst] ne "NULL"} {
        set load [lindex $loads 0]
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
        if {$length > $::trunk_segment} {
          set middle [list [expr {($driver_x + $load_x) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {($driver_y + $load_y) / 2.0 / [$block getDbUnitsPerMicron]}]]
          insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location $middle -buffer_name trunk_repeater -net_name trunk_repeat
          puts [format "%s: repeater for %.1f um at %.1f %.1f" [$net getName] $length {*}$middle]
          incr repeated
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  return $repeated
}
if {![info exists trunk_repeat_clocks]} {
  set trunk_repeat_clocks {}
}
foreach port $trunk_repeat_clocks {
  puts "$port: [repeat_trunk $port] trunk repeaters"
  estimate_parasitics -placement
}

# the builder sizes every level for the leaves' aim, and its long upper nets reach the SDC's clock-path
# limit once routed; their drivers step up in size, from the root down, until each net's slowest load
# is within the trunk aim
set trunk_slew_aim 45.0
set trunk_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc size_trunk {estimate} {
  set block [ord::get_db_block]
  set resized 0
  foreach port {core_clk fabric_clk rx_fclk[0] rx_fclk[1]} {
    set level [list [[$block findBTerm $port] getNet]]
    while {[llength $level]} {
      set next {}
      foreach net $level {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          set inst [$driver getInst]
          set size [lsearch -exact $::trunk_sizes [[$inst getMaster] getName]]
          while {$size >= 0 && $size < [llength $::trunk_sizes] - 1 && [slowest_load $net] > $::trunk_slew_aim} {
            incr size
            $inst swapMaster [[ord::get_db] findMaster [lindex $::trunk_sizes $size]]
            estimate_parasitics $estimate
            incr resized
            if {$estimate ne "-placement"} {
              puts "[$inst getName] -> [lindex $::trunk_sizes $size] for [$net getName]"
            }
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set level $next
    }
  }
  puts "tree drivers stepped up $resized times for the trunk aim of $::trunk_slew_aim ps ($estimate)"
}
size_trunk -placement

# the trunk's long nets run beside signal wires that the placement estimate does not see, which leaves
# their far slew and delay low; with the setting, the trunk is sized again on global routes
if {$trunk_sizing_on_routes} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route
  estimate_parasitics -global_routing
  size_trunk -global_routing
  estimate_parasitics -placement
}

proc register_latencies {} {
  set values {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    lappend values [slow_latency [get_full_name $pin]]
  }
  return $values
}

# TX lanes: the launch flops move to buffers of their own, fed from the level of the tree that gives the
# earliest legal arrival; the forwarding inverter follows one of them through a delay chain, so that the
# two branches part at the lane and OCV counts only on the short uncommon part
proc lane_flops {lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^gen_tx\\\[$lane\\\]\\.u_tx_lane\\.launch_(data|valid)_n" [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centroid {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x_sum) / [llength $insts] / $dbu}] [expr {double($y_sum) / [llength $insts] / $dbu}]
}

set tx_lane_buffer BUFx12_ASAP7_75t_L
set tx_delay_cell BUFx2_ASAP7_75t_L
set lane_trims {}
set tx_tuning_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# a branch longer than one segment is repeated; the segment is the longest run of clock wire after which
# a repeater's load still sees a third of the clock-path limit at SS (the plan's clocking section)
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_segment 80.0

proc branch_source {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMax]
    set y [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# repeaters from the tap net's driver to the lane root, along x first, then y; the first sits at the driver,
# so that the tree net carries no more than a short stub
proc build_branch {lane tap_net target_pin} {
  lassign [branch_source $tap_net] from_x from_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$target_pin getInst] getLocation] to_x to_y
  set to_x [expr {double($to_x) / $dbu}]
  set to_y [expr {double($to_y) / $dbu}]
  set run_x [expr {$to_x - $from_x}]
  set run_y [expr {$to_y - $from_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set cells {}
  set net $tap_net
  if {$length > $::branch_segment || $::tx_branch_split} {
    set count [expr {max(1, int(ceil($length / $::branch_segment)))}]
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {$index * $length / $count}]
      if {$along <= abs($run_x)} {
        set x [expr {$from_x + ($run_x < 0 ? -$along : $along)}]
        set y $from_y
      } else {
        set x $to_x
        set y [expr {$from_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
      }
      set cell [new_clock_cell $::branch_buffer "tx_lane${lane}_branch$index" $x $y]
      set next [new_clock_net "tx_lane${lane}_branch${index}_clk"]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $next
      set net $next
      lappend cells $cell
    }
  }
  $target_pin disconnect
  $target_pin connect $net
  return $cells
}

proc remove_branch {cells target_pin} {
  $target_pin disconnect
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# the launch flops should land the target after padding, which raises every sink alike
set unpadded_mean [mean_of [register_latencies]]
set branch_target [expr {$tx_launch_target - ($core_clk_mean_target - $unpadded_mean)}]
puts [format "TX launch target before padding %.1f ps (tree mean %.1f ps)" $branch_target $unpadded_mean]

set lane_parts {}
foreach lane {0 1 2 3} {
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lane_flops $lane]]
  set inverter [$block findInst "gen_tx\\\[$lane\\\].u_tx_lane.u_clk_fwd.u_inv"]
  set launch_pin [iterm_name [[lindex $flops 0] findITerm CLK]]
  set tree_net [[[lindex $flops 0] findITerm CLK] getNet]

  # two launch buffers, south and north half of the lane, on one root net
  set half [expr {[llength $flops] / 2}]
  set lane_root [new_clock_net "tx_lane${lane}_root_clk"]
  set lane_buffers {}
  foreach part {south north} members [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    lassign [centroid $members] x y
    set buffer [new_clock_cell $tx_lane_buffer "tx_lane${lane}_${part}_buf" $x $y]
    set net [new_clock_net "tx_lane${lane}_${part}_clk"]
    [$buffer findITerm A] connect $lane_root
    [$buffer findITerm Y] connect $net
    foreach flop $members {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    lappend lane_buffers $buffer
  }
  lassign [centroid $flops] lane_x lane_y
  set root_driver [new_clock_cell $tx_lane_buffer "tx_lane${lane}_root" [expr {$lane_x - 2.0}] $lane_y]
  [$root_driver findITerm Y] connect $lane_root

  # climb the tree from the lane's leaf net while the launch flops come late, rebuilding the branch each time
  set root_pin [$root_driver findITerm A]
  set tap_net $tree_net
  set branch [build_branch $lane $tap_net $root_pin]
  estimate_parasitics -placement
  while {[slow_latency $launch_pin] > $branch_target + $tx_launch_tolerance} {
    set driver [net_driver $tap_net]
    if {$driver eq "NULL"} {
      break
    }
    remove_branch $branch $root_pin
    set tap_net [[[$driver getInst] findITerm A] getNet]
    set branch [build_branch $lane $tap_net $root_pin]
    estimate_parasitics -placement
  }
  puts [format "lane %d: branch of %d repeaters from %s, launch %.1f ps" $lane [llength $branch] [$tap_net getName] \
    [slow_latency $launch_pin]]
  dict set lane_parts $lane [list $flops $inverter $launch_pin $root_driver $lane_buffers $lane_x $lane_y]
}

# root padding: the insertion delay is raised at the port, not trimmed in the tree
set clock_pad_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {double([$root_box xMax]) / $dbu + 2.0}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
set pads 0
set pad_step 15.0
set mean [mean_of [register_latencies]]
puts [format "core_clk mean latency before padding %.1f ps" $mean]
while {abs($mean + $pad_step - $core_clk_mean_target) < abs($mean - $core_clk_mean_target) && $pads < 8} {
  insert_buffer -net core_clk -buffer_cell $clock_root_buffer -buffer_name clock_pad -net_name core_clk_pad \
    -location [list [expr {$root_x + 1.0 * $pads}] $root_y]
  incr pads
  estimate_parasitics -placement
  set padded [mean_of [register_latencies]]
  set pad_step [expr {$padded - $mean}]
  set mean $padded
  puts [format "core_clk mean latency after %d pad cells %.1f ps" $pads $mean]
}

# the last pad cell takes the drive that lands the mean nearest the target
if {$pads > 0} {
  set last_pad [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]]]
  set choices {}
  foreach master $clock_pad_cells {
    [$block findInst $last_pad] swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lappend choices [list [expr {abs([mean_of [register_latencies]] - $core_clk_mean_target)}] $master]
  }
  [$block findInst $last_pad] swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $choices] 0 1]]
  estimate_parasitics -placement
  puts [format "core_clk mean latency with %s last %.1f ps" [lindex [lsort -real -index 0 $choices] 0 1] \
    [mean_of [register_latencies]]]
}

# sinks under the floor, mostly SRAM clock pins that the tree reaches early, get a buffer of their own
# on each leaf net; the floor leaves room for what routing takes off the estimate
set early_sink_buffer BUFx12_ASAP7_75t_L
set early_sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[string match tx_lane* [get_full_name [get_nets -of_objects $pin]]]} {
    continue
  }
  if {[slow_latency $name] < $core_clk_floor} {
    dict lappend early_sinks [get_full_name [get_nets -of_objects $pin]] $name
  }
}
set delayed 0
dict for {net pins} $early_sinks {
  set box [[[$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $pins 0]]]]] \
    findITerm [get_property [get_pins [lindex $pins 0]] name]] getBBox]
  insert_buffer -buffer_cell $early_sink_buffer -load_pins [get_pins $pins] -buffer_name early_sink \
    -net_name early_sink_clk -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr delayed [llength $pins]
}
estimate_parasitics -placement
set latencies [register_latencies]
puts [format "core_clk after delaying %d early sinks on %d nets: min %.1f, mean %.1f ps" $delayed \
  [dict size $early_sinks] [tcl::mathfunc::min {*}$latencies] [mean_of $latencies]]

# TX lanes after padding: cells ahead of the lane root where the launch is early, then the delay chain
# to the forwarding inverter
dict for {lane parts} $lane_parts {
  lassign $parts flops inverter launch_pin root_driver lane_buffers lane_x lane_y
  set feed_pin [$root_driver findITerm A]
  set feeds 0
  while {[slow_latency $launch_pin] < $tx_launch_target && $feeds < 8} {
    # a weaker lane root closes a shortfall smaller than one more cell; else it stays as built
    tune_cell $root_driver $launch_pin rise $tx_launch_target above
    if {[slow_latency $launch_pin] >= $tx_launch_target} {
      break
    }
    $root_driver swapMaster [[ord::get_db] findMaster $tx_lane_buffer]
    estimate_parasitics -placement
    set cell [new_clock_cell $tx_delay_cell "tx_lane${lane}_feed$feeds" [expr {$lane_x - 3.0}] $lane_y]
    set feed_net [new_clock_net "tx_lane${lane}_feed${feeds}_clk"]
    [$cell findITerm A] connect [$feed_pin getNet]
    [$cell findITerm Y] connect $feed_net
    $feed_pin disconnect
    $feed_pin connect $feed_net
    set feed_pin [$cell findITerm A]
    incr feeds
    estimate_parasitics -placement
  }
  if {$feeds > 0} {
    tune_cell [$feed_pin getInst] $launch_pin rise $tx_launch_target above
  }

  # one cell's drive steps are about 10 ps, too coarse for the window, so the cell after it is tuned too
  if {$feeds > 1} {
    tune_cell [$block findInst "tx_lane${lane}_feed[expr {$feeds - 2}]"] $launch_pin rise $tx_launch_target above
  }
  puts "lane $lane: launch root fed from [[$feed_pin getNet] getName]"

  # delay chain to the forwarding inverter from the launch buffer nearer to it, one cell at a time
  lassign [$inverter getLocation] inverter_x inverter_y
  set nearest [lindex [lsort -real -index 0 [lmap buffer $lane_buffers {
    list [expr {abs([lindex [$buffer getLocation] 1] - $inverter_y)}] $buffer
  }]] 0 1]
  set chain_net [[$nearest findITerm Y] getNet]
  set forward_pin [$inverter findITerm A]
  $forward_pin disconnect
  $forward_pin connect $chain_net
  set stages 0
  estimate_parasitics -placement
  set tx_fclk_target [expr {min($tx_fclk_limit, [slow_latency $launch_pin] + $tx_window_gap)}]
  while {[slow_latency "tx_fclk\[$lane\]" fall] < $tx_fclk_target && $stages < 8} {
    set cell [new_clock_cell $tx_delay_cell "tx_lane${lane}_delay$stages" \
      [expr {double($inverter_x) / $dbu - 2.0}] [expr {double($inverter_y) / $dbu}]]
    set next_net [new_clock_net "tx_lane${lane}_delay${stages}_clk"]
    [$cell findITerm A] connect $chain_net
    [$cell findITerm Y] connect $next_net
    $forward_pin disconnect
    $forward_pin connect $next_net
    set chain_net $next_net
    incr stages
    estimate_parasitics -placement
  }
  if {$stages > 0} {
    tune_cell [$block findInst "tx_lane${lane}_delay[expr {$stages - 1}]"] "tx_fclk\[$lane\]" fall $tx_fclk_target below
  }

  # a last cell that still overshoots the limit goes again, and the one before it is tuned instead
  if {$stages > 1 && [slow_latency "tx_fclk\[$lane\]" fall] > $tx_fclk_limit} {
    incr stages -1
    set last [$block findInst "tx_lane${lane}_delay$stages"]
    set last_net [[$last findITerm Y] getNet]
    set previous_net [[$last findITerm A] getNet]
    $forward_pin disconnect
    $forward_pin connect $previous_net
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    estimate_parasitics -placement
    tune_cell [$block findInst "tx_lane${lane}_delay[expr {$stages - 1}]"] "tx_fclk\[$lane\]" fall $tx_fclk_target below
  }
  set_dont_touch [get_cells "tx_lane${lane}_*"]

  # the cells that set each branch, tuned again after repair
  set launch_cell [expr {$feeds > 0 ? [$feed_pin getInst] : "NULL"}]
  if {[[$root_driver getMaster] getName] ne $tx_lane_buffer} {
    set launch_cell $root_driver
  }
  set forward_cell [expr {$stages > 0 ? [$block findInst "tx_lane${lane}_delay[expr {$stages - 1}]"] : "NULL"}]
  dict set lane_trims $lane [list $launch_pin $launch_cell $forward_cell]
  puts [format "lane %d: launch %.1f ps after %d feed cells, tx_fclk %.1f ps after %d delay cells" $lane \
    [slow_latency $launch_pin] $feeds [slow_latency "tx_fclk\[$lane\]" fall] $stages]
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl
estimate_parasitics -placement

# setup, then hold at both corners with room for routing
set setup_margin 10.0
set hold_margin 10.0
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# repair upsizes the launch flops, which adds up to 8 ps to both branches of a lane
dict for {lane trim} $lane_trims {
  lassign $trim launch_pin launch_cell forward_cell
  unset_dont_touch [get_cells "tx_lane${lane}_*"]
  if {$launch_cell ne "NULL"} {
    tune_cell $launch_cell $launch_pin rise $tx_launch_target above
  }

  # a feed cell that repair has left too slow for the window goes again, and the cell after it is tuned
  while {$tx_feed_retune && $launch_cell ne "NULL" && [string match "tx_lane${lane}_feed*" [$launch_cell getName]]
         && [slow_latency $launch_pin] > $tx_launch_target + $tx_launch_tolerance} {
    set feed_input [[$launch_cell findITerm A] getNet]
    set feed_output [[$launch_cell findITerm Y] getNet]
    set next_pin [lindex [lmap iterm [$feed_output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $next_pin disconnect
    $next_pin connect $feed_input
    puts "lane $lane: [$launch_cell getName] removed after repair"
    odb::dbInst_destroy $launch_cell
    odb::dbNet_destroy $feed_output
    estimate_parasitics -placement
    set launch_cell [$next_pin getInst]
    tune_cell $launch_cell $launch_pin rise $tx_launch_target above
  }
  if {$forward_cell ne "NULL"} {
    set tx_fclk_target [expr {min($tx_fclk_limit, [slow_latency $launch_pin] + $tx_window_gap)}]
    tune_cell $forward_cell "tx_fclk\[$lane\]" fall $tx_fclk_target below
  }
  set_dont_touch [get_cells "tx_lane${lane}_*"]
  puts [format "lane %d after repair: launch %.1f ps, tx_fclk %.1f ps" $lane \
    [slow_latency $launch_pin] [slow_latency "tx_fclk\[$lane\]" fall]]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage_dir $build_dir/cts
source flow/report_units.tcl
report_cts -out_file $stage_dir/cts.rpt

write_db $build_dir/cts/mlw.odb
write_def $build_dir/cts/mlw.def
write_verilog $build_dir/cts/mlw.v
