# bad input for checks/exceptions.tcl: one exception that matches nothing, one that never
# runs and one command that the check does not know

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_load 4 [all_outputs]

# reason: matches the first flop of chain 0 only
set_false_path -setup -from [get_ports {scan_in[0]}]

# reason: no fabric_clk register drives the TX lanes
set_false_path -from [get_clocks fabric_clk] -to [get_ports tx0_valid]

if {0} {
  # reason: never run
  set_false_path -to [get_ports wc_app_ready]
}

set_max_transition 60 [current_design]
