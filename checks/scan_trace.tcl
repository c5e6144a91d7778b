# chain lengths and polarities for the shift simulation, written as an include file

foreach liberty $env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $env(NETLIST)
link_design mlw

# scan inputs and scan_out ports that a net reaches through buffers and inverters alone,
# as {object inverted} pairs
proc scan_loads {net inverted} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend found [list $pin $inverted]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set flip [get_property $lib_cell is_inverter]
      lappend found {*}[scan_loads [get_nets -of_objects $output] [expr {$inverted ^ $flip}]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    if {[string match "scan_out*" [get_full_name $port]]} {
      lappend found [list $port $inverted]
    }
  }
  return $found
}

set lengths {}
set inverts {}
set failed 0
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [get_nets "scan_in\[$chain\]"]
  set inverted 0
  set length 0
  set visited [dict create]
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      puts "chain $chain: [llength $loads] scan loads after $length flops at net [get_full_name $net]"
      break
    }
    lassign [lindex $loads 0] object inverted
    if {[get_ports -quiet [get_full_name $object]] ne ""} {
      set end [get_full_name $object]
      break
    }
    set flop [get_cells -of_objects $object]
    set name [get_full_name $flop]
    if {[dict exists $visited $name]} {
      puts "chain $chain: loops back to $name"
      break
    }
    dict set visited $name 1
    dict set chained $name 1
    incr length
    set outputs [get_pins -of_objects $flop -filter "direction == output"]
    if {[llength $outputs] != 1} {
      puts "chain $chain: $name has [llength $outputs] outputs"
      break
    }
    if {[get_property $outputs lib_pin_name] eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set net [get_nets -of_objects $outputs]
  }
  if {$end ne "scan_out\[$chain\]" || $length == 0} {
    puts "chain $chain: broken (ends at '$end' after $length flops)"
    incr failed
  } else {
    puts "chain $chain: $length flops, [expr {$inverted ? "inverting" : "upright"}], last $name"
  }
  lappend lengths $length
  lappend inverts $inverted
}

# flops outside every chain, where only the reset synchronizers' own flops belong, and the spare
# flops, which are named one by one
set outside 0
set spares 0
set eco_registers 0
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[dict exists $chained $name] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESETN"]]} {
    continue
  }
  if {[string match "spare_*" $name]} {
    # a spare flop whose data comes from anything but a tie cell is a register of a metal-only ECO
    set data [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
    set drivers [get_pins -quiet -of_objects $data -filter "direction == output"]
    set tied [expr {[llength $drivers] == 1 && [string match "TIE*" [get_property [get_cells -of_objects $drivers] ref_name]]}]
    if {$tied} {
      puts "spare flop outside the chains: $name"
      incr spares
    } else {
      puts "ECO register outside the chains: $name (data [get_full_name $data])"
      incr eco_registers
    }
    continue
  }
  if {[incr outside] <= 10} {
    puts "not in a chain: $name"
  }
}
puts "spare flops outside the chains: $spares"
puts "ECO registers outside the chains: $eco_registers"
puts "flops outside the chains, asynchronous resets aside: $outside"

set file [open $env(CHAINS) w]
puts $file "localparam int LENGTH \[16\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERT \[16\] = '{[join $inverts {, }]};"
close $file
if {$failed} {
  exit 1
}
