source flow/config.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/mlw.odb"}]
read_db $check_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline and utilization
if {abs($core_utilization - 0.52) > 0.01} {
  fail "flow setting core_utilization is $core_utilization, not 0.52"
}
set ratio [expr {$die_height / $die_width}]
if {abs($ratio - 1.6) > 0.01} {
  fail [format "die is %.3f x %.3f um, %.3f:1 tall, not 1.6:1" $die_width $die_height $ratio]
}
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  fail "the database does not record the start utilization"
} elseif {abs([$start getValue] - 0.52) > 0.01} {
  fail [format "start utilization %.1f%%, not 52%%" [expr {100 * [$start getValue]}]]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "die %.3f x %.3f um, placed utilization %.1f%%" $die_width $die_height [expr {100 * $placed_utilization}]]
if {$placed_utilization > 0.62} {
  fail [format "placed utilization %.1f%% leaves too little room for the tree and hold buffers" [expr {100 * $placed_utilization}]]
}

# macros: inside the core, upright, apart, with their keep-out free of cells
set macro_count [expr {$retain_banks + 10}]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, not $macro_count"
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is turned ([$inst getOrient]), not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other ne $inst && [[$other getBBox] xMin] < [$box xMax] + 2 * $halo && [$box xMin] < [[$other getBBox] xMax] + 2 * $halo
        && [[$other getBBox] yMin] < [$box yMax] + 2 * $halo && [$box yMin] < [[$other getBBox] yMax] + 2 * $halo
        && [[$other getBBox] xMin] > [$box xMin]} {
      fail "$name and [$other getName] are closer than twice the keep-out"
    }
  }
}
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
        && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      dict lappend intruders [$macro getName] [$inst getName]
    }
  }
}
dict for {macro cells} $intruders {
  fail "[llength $cells] cells lie inside the keep-out of $macro, such as [lindex $cells 0]"
}

# retain array: the rows of the settings, each bank in its place from west to east and turned as set,
# and every gap that a pin edge faces at least a channel wide
set rows [dict create]
set retain_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
    incr retain_count
  }
}
if {$retain_count != $retain_banks} {
  fail "$retain_count retain banks, not $retain_banks"
}
if {[dict size $rows] != [llength $retain_rows]} {
  fail "retain banks stand in [dict size $rows] rows, not [llength $retain_rows]"
}
foreach y [lsort -integer [dict keys $rows]] row $retain_rows {
  if {$y eq "" || $row eq ""} {
    break
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  if {[llength $banks] != [llength $row] / 2} {
    fail "retain row at [um $y] um holds [llength $banks] banks, not [expr {[llength $row] / 2}]"
    continue
  }
  set previous ""
  foreach inst $banks {bank orientation} $row {
    if {[string first "gen_retain\[$bank\]." [string map {\\ {}} [$inst getName]]] < 0} {
      fail "[$inst getName] stands where the settings put retain bank $bank"
    }
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is placed [$inst getOrient], not $orientation"
    }
    if {$previous ne "" && ([$previous getOrient] in {MY R180} || [$inst getOrient] ni {MY R180})} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < $retain_pair_channel - 0.5} {
        fail [format "channel between %s and %s is %.2f um, under %.1f" [$previous getName] [$inst getName] $channel $retain_pair_channel]
      }
    }
    set previous $inst
  }
}

# pins: sides, lane order, clocks in the middle of their groups, layers
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set expected_sides {
  west {wc_* core_clk}
  north {ahb_* fabric_clk fabric_rst_n}
  east {tx* rx* phy_link_up}
  south {scan_* core_rst_n}
}
set top_level [layer_level $max_routing_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "$name is not placed"
    continue
  }
  set side [side_of $bterm]
  set wanted ""
  dict for {edge patterns} $expected_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not $wanted"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      fail "$name is on [[$box getTechLayer] getName], above $max_routing_layer"
    }
  }
}
set groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend groups [list "tx_fclk\[$lane\]" tx${lane}_data 40 tx${lane}_valid]
}
for {set lane 0} {$lane < 2} {incr lane} {
  lappend groups [list "rx_fclk\[$lane\]" rx${lane}_data 20 rx${lane}_valid]
}
set previous_low ""
foreach group $groups {
  lassign $group clock bus width valid
  set ys [list [pin_y $valid]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ys [pin_y "$bus\[$bit\]"]
  }
  set ys [lsort -integer $ys]
  set high [lindex $ys end]
  set low [lindex $ys 0]
  set clock_y [pin_y $clock]
  set below 0
  foreach y $ys {
    if {$y < $clock_y} {
      incr below
    }
  }
  if {abs(2 * $below - [llength $ys]) > 2} {
    fail "$clock is not in the middle of its lane: $below of [llength $ys] pins lie below it"
  }
  if {$previous_low ne "" && $high >= $previous_low} {
    fail "$bus does not lie south of the lane before it"
  }
  set previous_low $low
}
if {[pin_y phy_link_up] >= $previous_low} {
  fail "phy_link_up does not lie south of the RX lanes"
}
if {abs([um [pin_y core_clk]] - $die_height / 2) > 2.0} {
  fail "core_clk is not at the west centre"
}
set fabric_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
if {abs([um [expr {([$fabric_box xMin] + [$fabric_box xMax]) / 2}]] - $die_width / 2) > 2.0} {
  fail "fabric_clk is not at the north centre"
}

# routing layers: signals to M7, supplies on M1, M2 and M4 to M9; M7 is a north-south layer, and the
# deck allows none of its shapes, vias included, to be wider than 0.64 um east to west
if {[layer_level $max_routing_layer] > [layer_level M7]} {
  fail "flow setting max_routing_layer is $max_routing_layer, above M7"
}
if {[$block getMaxRoutingLayer] > [layer_level M7]} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], above M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set wide {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          if {[[$shape getTechLayer] getName] eq "M7" && [um [$shape getDX]] > 0.64} {
            lappend wide [format "%.3f x %.3f um" [um [$shape getDX]] [um [$shape getDY]]]
          }
        }
      }
    }
    if {[llength $wide] > 0} {
      fail "[$net getName] has [llength $wide] M7 shapes wider than 0.64 um east to west, such as [lindex $wide 0]"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > [layer_level M7]} {
        fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan: the clock port of a pin, and the cells of a net behind buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$pin getInst] getMaster] getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $pin]
      }
    }
  }
  return $loads
}

set scan_flops [dict create]
set swap_map [dict create {*}$scan_swap]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^([A-Z]+x[0-9]+)_ASAP7} $master -> base] && [dict exists $swap_map $base]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    foreach pattern $spare_flops {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      fail "[$inst getName] is a plain $master outside the reset synchronizers and spare cells"
    }
  }
}
set chain_ports {}
dict for {port count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_ports $port
  }
}
if {[llength $chain_ports] != 16} {
  fail "flow settings give [llength $chain_ports] chains, not 16"
}
for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
  set domain [lindex $chain_ports $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next ""
    foreach entry [loads_through_buffers $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      fail "chain $chain stops after $length flops, at net [$net getName], without reaching scan_out\[$chain\]"
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice"
      break
    }
    dict set scan_flops $name 1
    set port [clock_port [$next findITerm CLK]]
    if {$port ne $domain} {
      fail "chain $chain ($domain) holds $name, clocked from $port"
    }
    set enable [clock_port [$next findITerm SE]]
    if {$enable ne "scan_en"} {
      fail "$name has its scan enable from '$enable'"
    }
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended && [string match $synchronizer_first_stage $last]} {
    fail "chain $chain ends on a synchronizer's first stage, $last"
  }
  puts "chain $chain: $domain, $length flops"
}
set unstitched 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unstitched
  }
}
if {$unstitched} {
  fail "$unstitched scan flops are on no chain"
}
set scan_enable_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_fanout > 64} {
  fail "scan_en drives $scan_enable_fanout pins without a buffer tree"
}

if {$failures} {
  puts "FAIL floorplan check: $failures violations in $check_db"
  exit 1
}
puts "PASS floorplan check: $check_db"
