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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= 40'd0;
    end else begin
      tx_valid <= flight_valid;
      tx_data  <= flight_data;
    end
  end

  mlw_clk_fwd u_clk_fwd (
    .clk_in  (clk),
    .clk_out (tx_fclk)
  );

endmodule
