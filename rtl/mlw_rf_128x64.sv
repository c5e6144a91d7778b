module mlw_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  mlw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  mlw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
