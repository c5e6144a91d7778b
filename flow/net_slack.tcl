source flow/config.tcl
source flow/corners.tcl
source flow/clock_tree_helpers.tcl

# setup slack at SS through the driver of each net that a spare ECO could tap, on the released
# layout's extracted wires
read_db $::env(ECO_SOURCE)/mlw.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_constraints
source flow/rc.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SOURCE)/mlw.spef
}
set block [ord::get_db_block]
set input [open $::env(NET_LIST)]
set output [open $::env(NET_SLACK) w]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "net slack: no net $name"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
    error "net slack: $name has no driving cell"
  }
  set pin [get_pins [plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner ss] 0]
  # a net on no timed path has all the room there is
  set slack [expr {$path eq "" ? 1000.0 : [get_property $path slack]}]
  puts $output [format "%s %.1f" $name $slack]
}
close $input
close $output
