# one corner and one mode a session, because a forwarded clock's latency mixes the corners
# when several are loaded; checks/targets.sh runs them all

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
set failures 0

proc figure {name value limit pass} {
  global failures corner mode
  if {$value eq ""} {
    set value "none"
    set pass 0
  } elseif {$value eq "no tree"} {
    set pass 0
  } elseif {[string is double $value]} {
    set value [format %.1f $value]
  }
  if {!$pass} {
    incr failures
  }
  puts [format "%-34s %10s  %-22s %s" "$name.$corner.$mode" $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

# layout and views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_32x46}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set corner_name [dict get {ss SS tt TT ff FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_name}_nldm_2*.lib*] {
  read_liberty $library
}
# the macros have a typical view only, which stands in at every corner
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # the flow's clock wire values; without them clock nets take the platform's 51 ohm/um, and the
  # upper tree reads about twice the extracted slew
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# the 1.2 GHz grade has functional constraints and a core_clk skew bar of its own
set sdc_file constraints/mlw_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
  set sdc_file $::env(FUNC_SDC)
}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]
read_sdc $sdc_file

# utilization and Vt mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt_cells
    }
  }
  # the outline was sized for the scan-inserted netlist, so cells that placement, the tree and
  # repair add are left out by the names the layout tools give them
  if {![regexp {^(rebuffer|input|output|load_slew|clkbuf|clkload|hold|split|wire|max_length|max_cap|delaybuf)[0-9_]} [$inst getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$corner eq "ss" && $mode eq "func"} {
  set utilization [expr {100 * $area / $core_area}]
  figure utilization [format %.1f%% $utilization] "51% to 53%" [expr {abs($utilization - 52) <= 1}]
  set slvt [expr {100.0 * $slvt_cells / $cells}]
  figure slvt_share [format %.1f%% $slvt] "at most 35%" [expr {$slvt <= 35}]
}

# a figure of the clock tree, or of timing against it
proc with_tree {value} {
  expr {$::clock_tree_built ? $value : "no tree"}
}

# clock arrival at a pin, midway between early and late as the port budgets take it
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc difference {later earlier} {
  if {$later eq "" || $earlier eq ""} {
    return ""
  }
  expr {$later - $earlier}
}

proc range_of {values} {
  if {![llength $values] || "" in $values} {
    return {"" ""}
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end]
}

# clock sinks: flops, and every clock pin of the macros, which are all on core_clk and whose
# write clocks all_registers leaves out
proc sinks {clock} {
  global macros
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set pins [get_full_name $pin] $pin
  }
  if {$clock eq "core_clk"} {
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
      if {[get_property $cell ref_name] in $macros} {
        foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  dict values $pins
}

# the net on a port, through the database since OpenSTA takes no port there
proc port_net {name} {
  get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]
}

# every pin of a clock's tree, from its port through buffers, inverters and gates to the sinks
proc tree_pins {port_name} {
  global registers
  set pins {}
  set seen [dict create]
  set nets [port_net $port_name]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {![string match ICG* $reference] && ([dict exists $registers [get_full_name $cell]] || [string match fake* $reference])} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $pins
}

if {$corner eq "ss" && $mode eq "func"} {
  # core_clk insertion to every sink and every tx_fclk pin, and skew over the sinks
  set core_arrivals {}
  foreach pin [sinks core_clk] {
    lappend core_arrivals [arrival $pin rise]
  }
  lassign [range_of $core_arrivals] earliest latest
  set tx_arrivals {}
  foreach lane {0 1 2 3} {
    # the port buffer drives the pin over a wire of a micron or two, whose delay is left out
    set driver [get_pins -of_objects [port_net "tx_fclk\[$lane\]"] -filter "direction == output"]
    lappend tx_arrivals [arrival $driver fall]
  }
  lassign [range_of $tx_arrivals] tx_earliest tx_latest
  set ok [expr {$::clock_tree_built && $earliest ne ""}]
  figure core_clk_insertion_min [with_tree $earliest] "at least 280 ps" [expr {$ok && $earliest >= 280}]
  figure core_clk_insertion_max [with_tree $latest] "at most 350 ps" [expr {$ok && $latest <= 350}]
  figure core_clk_skew [with_tree [difference $latest $earliest]] "at most $skew_limit ps" [expr {$ok && $latest - $earliest <= $skew_limit}]
  set ok [expr {$::clock_tree_built && [llength $tx_arrivals] == 4 && "" ni $tx_arrivals}]
  figure tx_fclk_insertion_min [with_tree $tx_earliest] "at least 280 ps" [expr {$ok && $tx_earliest >= 280}]
  figure tx_fclk_insertion_max [with_tree $tx_latest] "at most 350 ps" [expr {$ok && $tx_latest <= 350}]
  figure tx_fclk_lane_skew [with_tree [difference $tx_latest $tx_earliest]] "at most 100 ps" [expr {$ok && $tx_latest - $tx_earliest <= 100}]

  # rx_fclk insertion and spread per lane
  foreach lane {0 1} {
    set arrivals {}
    foreach pin [sinks rx_fclk$lane] {
      lappend arrivals [arrival $pin rise]
    }
    lassign [range_of $arrivals] earliest latest
    set ok [expr {$::clock_tree_built && $earliest ne ""}]
    figure rx_fclk${lane}_insertion [with_tree $latest] "at most 150 ps" [expr {$ok && $latest <= 150}]
    figure rx_fclk${lane}_spread [with_tree [difference $latest $earliest]] "at most 25 ps" [expr {$ok && $latest - $earliest <= 25}]
  }
}

# worst slew at any pin of the clock trees
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set worst 0.0
foreach port {core_clk fabric_clk rx_fclk[0] rx_fclk[1]} {
  foreach pin [tree_pins $port] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
figure clock_slew [with_tree $worst] "at most 60 ps" [expr {$::clock_tree_built && $worst > 0 && $worst <= 60}]
if {[info exists worst_pin]} {
  puts "  worst clock slew at $worst_pin"
}

# per-lane table: TX window margins, late and early, and RX setup and hold margins
proc worst_slack {side args} {
  set slacks {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [sta::time_sta_ui [$end slack]]
  }
  lindex [range_of $slacks] 0
}

if {$mode eq "func" && $corner in {ss ff}} {
  foreach lane {0 1 2 3} {
    set ports [get_ports "tx${lane}_data* tx${lane}_valid"]
    set late [worst_slack max -to $ports]
    set early [worst_slack min -to $ports]
    figure tx${lane}_window_late [with_tree $late] "at least 0 ps" [expr {$::clock_tree_built && $late ne "" && $late >= 0}]
    figure tx${lane}_window_early [with_tree $early] "at least 0 ps" [expr {$::clock_tree_built && $early ne "" && $early >= 0}]
  }
  foreach lane {0 1} {
    set ports [get_ports "rx${lane}_data* rx${lane}_valid"]
    set setup [worst_slack max -from $ports]
    set hold [worst_slack min -from $ports]
    figure rx${lane}_setup_margin [with_tree $setup] "at least 0 ps" [expr {$::clock_tree_built && $setup ne "" && $setup >= 0}]
    figure rx${lane}_hold_margin [with_tree $hold] "at least 0 ps" [expr {$::clock_tree_built && $hold ne "" && $hold >= 0}]
  }
}

if {$failures} {
  exit 1
}
