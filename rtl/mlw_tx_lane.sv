module mlw_tx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  output logic [39:0] tx_data,
  output logic        tx_valid,
  output logic        tx_fclk
);

  // flight stage
  logic        flight_valid;
  logic [39:0] flight_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_data  <= 40'd0;
    end else begin
      flight_valid <= beat_valid;
      flight_data  <= beat_data;
    end
  end

  // launch flops at the pins
  // they hold the complement, so the scan flop's inverting output drives the port buffer
  // with no inverter between them, which the TX window's late margin needs
  logic        launch_valid_n;
  logic [39:0] launch_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_n <= 1'b1;
      launch_data_n  <= {40{1'b1}};
    end else begin
      launch_valid_n <= ~flight_valid;
      launch_data_n  <= ~flight_data;
    end
  end

  assign tx_valid = ~launch_valid_n;
  assign tx_data  = ~launch_data_n;

  mlw_clk_fwd u_clk_fwd (
    .clk_in  (clk),
    .clk_out (tx_fclk)
  );

endmodule
