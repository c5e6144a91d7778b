module fakeram_32x46 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

  // a write leaves the read data unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
