module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 200;
  localparam int CHAIN_CLOCK [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3};

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic [1:0]  rx_fclk = 2'b00;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mlw u_mlw (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .wc_app_valid (1'b0),
    .wc_app_desc  (64'd0),
    .wc_app_data  (128'd0),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .rx_fclk      (rx_fclk),
    .rx0_data     (20'd0),
    .rx0_valid    (1'b0),
    .rx1_data     (20'd0),
    .rx1_valid    (1'b0),
    .phy_link_up  (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // each domain is clocked on its own, so that a flop of another domain in a chain shifts out of step
  task automatic pulse(int clock);
    #1ns;
    case (clock)
      0: core_clk = 1'b1;
      1: fabric_clk = 1'b1;
      2: rx_fclk[0] = 1'b1;
      default: rx_fclk[1] = 1'b1;
    endcase
    #1ns;
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    rx_fclk = 2'b00;
  endtask

  int longest = 0;
  int errors = 0;
  int checked = 0;
  logic [15:0] sent [];

  initial begin
    foreach (LENGTH[chain])
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    sent = new [longest + EXTRA];

    // bit k of chain n leaves scan_out[n] after the shift that brings in bit k + LENGTH[n] - 1
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      sent[cycle] = 16'($urandom);
      scan_in = sent[cycle];
      for (int clock = 0; clock < 4; clock++)
        pulse(clock);
      #1ns;
      for (int chain = 0; chain < 16; chain++) begin
        automatic int first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < EXTRA) begin
          checked++;
          if (scan_out[chain] !== (sent[first][chain] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: bit %0d came out as %b", chain, first, scan_out[chain]);
          end
        end
      end
    end

    if (errors == 0 && checked == 16 * EXTRA)
      $display("PASS scan_chains: %0d bits checked", checked);
    else
      $display("FAIL scan_chains: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
