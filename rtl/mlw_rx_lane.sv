module mlw_rx_lane (
  input  logic        rx_fclk,
  input  logic        rx_valid,
  input  logic [19:0] rx_data,
  input  logic        phy_link_up,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        completion_valid,
  input  logic        completion_ready,
  output logic [19:0] completion_data
);

  logic        lane_rst_n;
  logic        lane_link_up;
  logic        capture_valid;
  logic [19:0] capture_data;

  // lane reset and link status
  mlw_reset_sync u_lane_reset_sync (
    .clk       (rx_fclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  mlw_sync u_lane_link_sync (
    .clk (rx_fclk),
    .d   (phy_link_up),
    .q   (lane_link_up)
  );

  // capture flops take the pins with no logic in front, to keep the input window
  always_ff @(posedge rx_fclk) begin
    capture_valid <= rx_valid;
    capture_data  <= rx_data;
  end

  // crossing into core_clk
  mlw_rx_lane_fifo u_fifo (
    .write_clk     (rx_fclk),
    .write_rst_n   (lane_rst_n),
    .write_valid   (capture_valid & lane_link_up),
    .write_data    (capture_data),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .read_valid    (completion_valid),
    .read_ready    (completion_ready),
    .read_data     (completion_data)
  );

endmodule
