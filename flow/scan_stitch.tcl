# chains by clock domain and location; SDFH has QN only, so every chain inverts at each flop
set block [ord::get_db_block]

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string map {\\ {}} [$bterm getName]]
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

proc net_of {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# the flops behind one clock gate follow each other, groups in the order of their mean height, so
# that a shift hop between clocks of different leaves, which needs hold buffers, comes once a group
proc gate_order {members downward} {
  set groups [dict create]
  foreach member $members {
    lassign $member inst x y
    set key [$inst getName]
    set driver "NULL"
    foreach pin [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set key [$driver getName]
    }
    dict lappend groups $key $member
  }
  set keyed {}
  dict for {key group} $groups {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 2]
    }
    set inside [lsort -integer -index 2 {*}[expr {$downward ? "-decreasing" : ""}] $group]
    lappend keyed [list [expr {double($sum) / [llength $group]}] [lmap member $inside {lindex $member 0}]]
  }
  set order {}
  foreach entry [lsort -real -index 0 {*}[expr {$downward ? "-decreasing" : ""}] $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

set chain 0
set stitched 0
dict for {port count} $scan_chains {
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set total [llength $flops]
  for {set slab 0} {$slab < $count} {incr slab} {
    set members [lrange $flops [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]]

    # up the west half of the slab and down the east half, so that both ends lie at the south edge
    set half [expr {[llength $members] / 2}]
    if {$scan_order_by_gate} {
      set order [concat [gate_order [lrange $members 0 [expr {$half - 1}]] 0] \
                        [gate_order [lrange $members $half end] 1]]
    } else {
      set order [concat [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
                        [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
      set order [lmap member $order {lindex $member 0}]
    }

    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan_in feeds the first flop, each QN the next SI
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
    }

    # the last QN leaves through a buffer in place of the constant that the netlist holds
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set readers 0
      foreach pin [$old_net getITerms] {
        if {[$pin isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach pin [$old_net getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex [$scan_out getBPins] 0] getBBox] pin_box
    $buffer setLocation [[$scan_out getBBox] xMin] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED

    puts "scan chain $chain: $port, [llength $order] flops"
    incr stitched [llength $order]
    incr chain
  }
}
global_connect
puts "scan stitch: $stitched flops in $chain chains"
