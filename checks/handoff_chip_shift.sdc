# scan shift mode of a top that holds mlw as its Liberty view, the block's ports brought out under
# their own names; times in ps and capacitances in fF. Source the block's mlw_mean_arrival file of
# the corner first: the port budgets count from that mean arrival at the block's registers.

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]

foreach lane {0 1 2 3} {
  create_generated_clock -name tx_fclk$lane -source [get_ports core_clk] -divide_by 1 -invert \
    [get_ports "tx_fclk\[$lane\]"]
}

create_clock -name rx_fclk0 -period $shift_period [get_ports {rx_fclk[0]}]
create_clock -name rx_fclk1 -period $shift_period [get_ports {rx_fclk[1]}]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28 */fakeram_32x46}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# shift holds scan on
# reason: the tester holds scan_en at 1 for the whole shift
set_case_analysis 1 [get_ports scan_en]
# reason: the tester holds scan_mode at 1 for the whole shift
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port against its own domain, from the block's mean clock arrival
set shift_inputs [dict create \
  core_clk   {wc_app_valid wc_app_desc* wc_app_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]} \
  fabric_clk {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[13]} \
  rx_fclk0   {rx0_data* rx0_valid scan_in[14]} \
  rx_fclk1   {rx1_data* rx1_valid scan_in[15]}]
set shift_outputs [dict create \
  core_clk   {wc_app_ready wc_commit_* tx?_data* tx?_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]
              scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
              scan_out[12]} \
  fabric_clk {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[13]} \
  rx_fclk0   {scan_out[14]} \
  rx_fclk1   {scan_out[15]}]

foreach clock {core_clk fabric_clk rx_fclk0 rx_fclk1} {
  set mean $mlw_mean_arrival($clock)
  set inputs [get_ports [dict get $shift_inputs $clock]]
  set_input_delay -clock $clock -max [expr {$mean + 5000}] $inputs
  set_input_delay -clock $clock -min $mean $inputs
  set outputs [get_ports [dict get $shift_outputs $clock]]
  set_output_delay -clock $clock -max [expr {5000 - $mean}] $outputs
  set_output_delay -clock $clock -min [expr {-$mean}] $outputs
}

# asynchronous inputs; the view has no check on them, so on the view this bounds only the path to its pins
set async_inputs [get_ports {core_rst_n fabric_rst_n phy_link_up}]
# reason: resets and the link status are asynchronous levels taken through synchronizers
set_max_delay -ignore_clock_latency -from $async_inputs 5000
# reason: an asynchronous level has no hold relation
set_false_path -hold -from $async_inputs
