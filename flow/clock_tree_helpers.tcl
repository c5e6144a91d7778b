# the flow times the chains in the functional session, so that hold repair covers shift paths
proc flow_constraints {} {
  unset_case_analysis [get_ports scan_en]

  # shift holds the RX inputs from the lane's mean clock arrival, not 250 ps after the pin's edge,
  # so hold repair gets that earlier arrival as well
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach lane {0 1} {
      set_input_delay {*}[at_mean_arrival rx_fclk$lane] -min 0 -add_delay [get_ports "rx${lane}_data* rx${lane}_valid"]
    }
  }
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# nominal latency at the slow corner, midway between early and late; a fall at an output counts from the period
proc slow_latency {pin_name {edge rise}} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins_or_ports $pin_name]}
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set offset [expr {$edge eq "rise" ? 0.0 : $::core_period}]
  set pattern [format {\([^ ]+ %s\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $mark]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no clock arrival at $pin_name"
  }
  set early [set ${edge}_early]
  set late [set ${edge}_late]
  expr {($early + $late) / 2.0 - $offset}
}

proc get_pins_or_ports {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  get_ports $name
}

proc iterm_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc new_clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the last cell of a chain takes the drive that lands the pin nearest its target on the given side
proc tune_cell {inst pin edge target side} {
  set met {}
  set missed {}
  foreach master $::tx_tuning_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set latency [slow_latency $pin $edge]
    set error [expr {$side eq "above" ? $latency - $target : $target - $latency}]
    lappend [expr {$error >= 0 ? "met" : "missed"}] [list $error $master]
  }
  if {[llength $met]} {
    set best [lindex [lsort -real -index 0 $met] 0 1]
  } else {
    set best [lindex [lsort -real -decreasing -index 0 $missed] 0 1]
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
}

proc slowest_load {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# every pin of the four trees, from each clock port through buffers, inverters and gates to the sinks
proc clock_tree_pins {} {
  set pins {}
  set seen [dict create]
  set nets {}
  foreach port {core_clk fabric_clk rx_fclk[0] rx_fclk[1]} {
    lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set name [iterm_name $iterm]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend pins $name
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc report_clock_tree_slew {} {
  set worst 0.0
  set worst_pin none
  foreach name [clock_tree_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "worst clock-tree slew %.1f ps at %s" $worst $worst_pin]
}
