module mlw_clk_fwd (
  input  logic clk_in,
  output logic clk_out
);

  INVx2_ASAP7_75t_SL u_inv (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
