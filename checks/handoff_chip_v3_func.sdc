# functional mode of the 1.2 GHz grade (release 3.0) for a top that holds mlw as its Liberty view,
# the block's ports brought out under their own names; times in ps and capacitances in fF. Source
# the block's mlw_mean_arrival file of the corner first: the port budgets count from that mean
# arrival at the block's registers.

set core_period   833
set rx_period     833
set fabric_period 2500

# core clock and the forwarded copies, which the view passes through its core_clk to tx_fclk arcs
create_clock -name core_clk -period $core_period [get_ports core_clk]

foreach lane {0 1 2 3} {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert \
    [get_ports "tx_fclk\[$lane\]"]
}

# partner clocks and register clock
create_clock -name rx_fclk0 -period $rx_period [get_ports {rx_fclk[0]}]
create_clock -name rx_fclk1 -period $rx_period [get_ports {rx_fclk[1]}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation; the view's delay arcs are nominal and take it here, its checks carry the block's own
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28 */fakeram_32x46}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# functional mode holds scan off
# reason: scan_en and scan_mode are static 0 outside test
set_case_analysis 0 [get_ports scan_en]
# reason: scan_mode is static 0 outside test
set_case_analysis 0 [get_ports scan_mode]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# write cache, west, from the block's mean clock arrival
set wc_inputs  [get_ports {wc_app_valid wc_app_desc* wc_app_data*}]
set wc_outputs [get_ports {wc_app_ready wc_commit_*}]
set core_mean $mlw_mean_arrival(core_clk)
set_input_delay  -clock core_clk -max [expr {$core_mean + 374}] $wc_inputs
set_input_delay  -clock core_clk -min $core_mean $wc_inputs
set_output_delay -clock core_clk -max [expr {333 - $core_mean}] $wc_outputs
set_output_delay -clock core_clk -min [expr {-$core_mean}] $wc_outputs

# AHB-Lite, north
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set fabric_mean $mlw_mean_arrival(fabric_clk)
set_input_delay  -clock fabric_clk -max [expr {$fabric_mean + 1250}] $ahb_inputs
set_input_delay  -clock fabric_clk -min $fabric_mean $ahb_inputs
set_output_delay -clock fabric_clk -max [expr {1250 - $fabric_mean}] $ahb_outputs
set_output_delay -clock fabric_clk -min [expr {-$fabric_mean}] $ahb_outputs

# TX lanes: data changes within 60 ps of the lane's tx_fclk falling edge at the pins
foreach lane {0 1 2 3} {
  set tx_ports [get_ports "tx${lane}_data* tx${lane}_valid"]
  set_output_delay -clock tx_fclk$lane -clock_fall -max -60 $tx_ports
  set_output_delay -clock tx_fclk$lane -clock_fall -min 60 $tx_ports
  # reason: launch and forwarded edge come from the same core_clk rising edge; no view carries this.
  # Timed on the view, the lanes also lose the reconvergence credit of the clock branch that data
  # and tx_fclk share inside the block, so the window is signed off on the flat block.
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

# asynchronous inputs; the view has no check on them, so on the view this bounds only the path to its pins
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
  set mean $mlw_mean_arrival($clock)
  set_input_delay -clock $clock -max [expr {$mean + 5000}] [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock $clock -min $mean [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max [expr {5000 - $mean}] [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min [expr {-$mean}] [get_ports "scan_out\[$chain\]"]
}

# reason: scan_in is shifted only with scan_en at 1, never in this mode; its hold check stays
set_false_path -setup -from [get_ports scan_in*]
# reason: scan_out only carries shifted data with scan_en at 1, never in this mode; the view keeps
# the late arc, so the cut stands here
set_false_path -setup -to [get_ports scan_out*]
