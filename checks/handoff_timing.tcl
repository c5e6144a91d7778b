# worst setup and hold slack at every port, of the routed block (BLOCK and SPEF) or of a wrapper top
# that holds its Liberty view (VIEW and WRAPPER); one corner a session

set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# The routed block is timed as the top, with its ports where the wrapper's are: read below a
# wrapper, the extraction would lose the wire resistance between each port and its buffer.
if {[info exists ::env(VIEW)]} {
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design mlw_top
} else {
  read_verilog $::env(BLOCK)
  link_design mlw
  read_spef $::env(SPEF)
}

source $::env(ARRIVAL)
read_sdc $::env(TOP_SDC)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# slack with and without the clock reconvergence credit, which only a flat block can give
set slacks {}
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach port [get_ports *] {
    dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
}

set report [open $::env(REPORT) w]
puts $report "# port direction kind setup hold setup_without_crpr hold_without_crpr"
dict for {name values} $slacks {
  set kind [expr {$name in $clock_ports ? "clock" : "data"}]
  puts $report "$name [get_property [get_ports $name] direction] $kind $values"
}
close $report
puts "wrote $::env(REPORT) with [dict size $slacks] ports"
