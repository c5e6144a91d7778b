# functional mode of the 1.2 GHz grade (release 3.0), times in ps and capacitances in fF

source /opt/signoff/sdc.tcl

set core_period   833
set rx_period     833
set fabric_period 2500

# core clock and its forwarded copies
create_clock -name core_clk -period $core_period [get_ports core_clk]

foreach lane {0 1 2 3} {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert \
    [get_ports "tx_fclk\[$lane\]"]
}

# partner clocks, one per RX lane
create_clock -name rx_fclk0 -period $rx_period [get_ports {rx_fclk[0]}]
create_clock -name rx_fclk1 -period $rx_period [get_ports {rx_fclk[1]}]

# register clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path slew, held at every pin of every tree on the final layout
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their instances carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# functional mode holds scan off
# reason: scan_en and scan_mode are static 0 outside test
set_case_analysis 0 [get_ports scan_en]
# reason: scan_mode is static 0 outside test
set_case_analysis 0 [get_ports scan_mode]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# write cache, west, from the mean clock arrival: the 1.0625 GHz budgets scaled with the period
set wc_inputs  [get_ports {wc_app_valid wc_app_desc* wc_app_data*}]
set wc_outputs [get_ports {wc_app_ready wc_commit_*}]
set core_mean [at_mean_arrival core_clk]
set_input_delay  {*}$core_mean -max 374 $wc_inputs
set_input_delay  {*}$core_mean -min 0 $wc_inputs
set_output_delay {*}$core_mean -max 333 $wc_outputs
set_output_delay {*}$core_mean -min 0 $wc_outputs

# AHB-Lite, north
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set fabric_mean [at_mean_arrival fabric_clk]
set_input_delay  {*}$fabric_mean -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_mean -min 0 $ahb_inputs
set_output_delay {*}$fabric_mean -max 1250 $ahb_outputs
set_output_delay {*}$fabric_mean -min 0 $ahb_outputs

# TX lanes: data changes within 60 ps of the lane's tx_fclk falling edge at the pins
foreach lane {0 1 2 3} {
  set tx_ports [get_ports "tx${lane}_data* tx${lane}_valid"]
  set_output_delay -clock tx_fclk$lane -clock_fall -max -60 $tx_ports
  set_output_delay -clock tx_fclk$lane -clock_fall -min 60 $tx_ports
  # reason: launch and forwarded edge come from the same core_clk rising edge, so setup is checked on that edge
  set_multicycle_path 0 -setup -to $tx_ports
  # reason: hold is checked against the same edge as setup
  set_multicycle_path -1 -hold -to $tx_ports
}

# RX lanes: data valid from 221 ps before to 221 ps after the rx_fclk rising edge at the pins
foreach lane {0 1} {
  set rx_ports [get_ports "rx${lane}_data* rx${lane}_valid"]
  set_input_delay -clock rx_fclk$lane -max [expr {$rx_period - 221}] $rx_ports
  set_input_delay -clock rx_fclk$lane -min 221 $rx_ports
}

# clock-domain crossings: synchronizers, Gray pointers and a held handshake word
foreach {from to} {
  core_clk rx_fclk0  rx_fclk0 core_clk
  core_clk rx_fclk1  rx_fclk1 core_clk
  core_clk fabric_clk  fabric_clk core_clk
} {
  # reason: asynchronous clocks, the crossing is synchronized; the bound keeps Gray pointer bits within one destination cycle
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] 800
  # reason: asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# asynchronous inputs
set async_inputs [get_ports {core_rst_n fabric_rst_n phy_link_up}]
# reason: resets and the link status are asynchronous levels taken through synchronizers
set_max_delay -ignore_clock_latency -from $async_inputs 800
# reason: an asynchronous level has no hold relation
set_false_path -hold -from $async_inputs

# scan ports: each chain against its own clock, at the shift budget
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk core_clk fabric_clk rx_fclk0 rx_fclk1}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set mean [at_mean_arrival $clock]
  set_input_delay {*}$mean -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$mean -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$mean -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$mean -min 0 [get_ports "scan_out\[$chain\]"]
}

# reason: scan_in is shifted only with scan_en at 1, never in this mode; its hold check stays
set_false_path -setup -from [get_ports scan_in*]
# reason: scan_out only carries shifted data with scan_en at 1, never in this mode; its hold check stays
set_false_path -setup -to [get_ports scan_out*]
