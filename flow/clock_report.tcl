source flow/config.tcl

# one corner a session, so that forwarded clocks are not timed against the other corner's latency
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set corner_tag [dict get {ss _SS_ ff _FF_ tt _TT_} $corner]

set_thread_count $thread_count
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
read_db $build_dir/$stage/mlw.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/rc.tcl
if {[file exists $build_dir/$stage/mlw.spef]} {
  read_spef $build_dir/$stage/mlw.spef
} else {
  estimate_parasitics -placement
}

set core_period [get_property [get_clocks core_clk] period]
set report [open $build_dir/$stage/clocks_$corner.rpt w]
proc out {text} {
  global report
  puts $report $text
  puts $text
}

# nominal latency of a sink: midway between the early and the late arrival
proc latency {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  expr {($early + $late) / 2.0 - $offset}
}

proc summary {label values} {
  if {![llength $values]} {
    return [format "%-28s %6s" $label none]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]
}

# sinks by clock: registers, macro clock pins, forwarded clock pins
out "clock latency at $corner, $stage, ps (nominal: midway between early and late)\n"
out [format "%-28s %6s %8s %8s %8s %8s" sinks count min mean max spread]
foreach clock {core_clk fabric_clk rx_fclk0 rx_fclk1} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set value [latency $pin rise 0.0]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $value
    } else {
      lappend registers $value
    }
  }
  out [summary "$clock registers" $registers]
  if {[llength $macros]} {
    out [summary "$clock macros" $macros]
  }
  if {$clock eq "core_clk"} {
    set forwarded {}
    foreach lane {0 1 2 3} {
      lappend forwarded [latency [get_ports "tx_fclk\[$lane\]"] fall $core_period]
    }
    out [summary "core_clk tx_fclk pins" $forwarded]
    out [summary "core_clk all sinks" [concat $registers $macros $forwarded]]
  }
}

# slew at every clock pin of the tree, sinks and tree cells alike
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
out [format "\nworst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

# TX window per lane: launch registers, forwarded clock pin, and the port checks
out "\nTX lanes at $corner, ps"
out [format "%-5s %9s %9s %9s %9s %9s" lane launch_min launch_max tx_fclk setup hold]
foreach lane {0 1 2 3} {
  set launch {}
  foreach pin [get_pins "gen_tx\\\[$lane\\\].u_tx_lane.launch_*/CLK"] {
    lappend launch [latency $pin rise 0.0]
  }
  set forwarded [latency [get_ports "tx_fclk\[$lane\]"] fall $core_period]
  set ports [get_ports "tx${lane}_data* tx${lane}_valid"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to $ports] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -to $ports] 0] slack]
  out [format "%-5d %9.1f %9.1f %9.1f %9.1f %9.1f" $lane [tcl::mathfunc::min {*}$launch] \
    [tcl::mathfunc::max {*}$launch] $forwarded $setup $hold]
}

# RX capture margins per lane
out "\nRX lanes at $corner, ps"
out [format "%-5s %9s %9s" lane setup hold]
foreach lane {0 1} {
  set ports [get_ports "rx${lane}_data* rx${lane}_valid"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -from $ports] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -from $ports] 0] slack]
  out [format "%-5d %9.1f %9.1f" $lane $setup $hold]
}

out "\nslack by clock at $corner, ps"
foreach clock {core_clk fabric_clk rx_fclk0 rx_fclk1} {
  set endpoints [all_registers -clock [get_clocks $clock] -data_pins]
  set setup [lindex [find_timing_paths -path_delay max -sort_by_slack -to $endpoints] 0]
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack -to $endpoints] 0]
  out [format "%-12s setup %8.1f hold %8.1f" $clock [get_property $setup slack] [get_property $hold slack]]
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
close $report
