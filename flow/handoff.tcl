read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# abstract and the netlist with supplies, when no corner is named
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
if {$corner eq ""} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef $::env(HANDOFF_LEF)
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
  exit
}

# timing view of one mode and corner; with a second corner loaded, the fast view would get the slow clock-to-output
if {$corner ni {SS TT FF}} {
  error "HANDOFF_CORNER must be SS, TT or FF, not $corner"
}
foreach lib $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(HANDOFF_SPEF)

# The view would turn the bound on the asynchronous inputs into setup checks that subtract the
# block's clock latency, which the bound ignores, so they get no check in the view at all.
set async_inputs [get_ports $::env(HANDOFF_ASYNC)]
set_false_path -from $async_inputs

write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)

# the mean clock arrival at the registers from an ideal edge at the block's pin; the port budgets count from it
set arrival [open $::env(HANDOFF_ARRIVAL) w]
foreach clock {core_clk fabric_clk rx_fclk0 rx_fclk1} {
  puts $arrival [format "set mlw_mean_arrival(%s) %.2f" $clock [mean_clock_arrival $clock]]
}
close $arrival
