module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [1:0]   rx_fclk = 2'b00;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         wc_app_ready;
  logic         wc_commit_valid;
  logic [3:0]   wc_commit_queue;
  logic [31:0]  wc_commit_seq;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [3:0]   tx_fclk;
  logic [3:0][39:0] tx_data;
  logic [3:0]   tx_valid;
  logic [15:0]  scan_out;

  mlw u_mlw (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wc_app_valid    (1'b0),
    .wc_app_ready    (wc_app_ready),
    .wc_app_desc     (64'd0),
    .wc_app_data     (128'd0),
    .wc_commit_valid (wc_commit_valid),
    .wc_commit_queue (wc_commit_queue),
    .wc_commit_seq   (wc_commit_seq),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tx_fclk         (tx_fclk),
    .tx0_data        (tx_data[0]),
    .tx0_valid       (tx_valid[0]),
    .tx1_data        (tx_data[1]),
    .tx1_valid       (tx_valid[1]),
    .tx2_data        (tx_data[2]),
    .tx2_valid       (tx_valid[2]),
    .tx3_data        (tx_data[3]),
    .tx3_valid       (tx_valid[3]),
    .rx_fclk         (rx_fclk),
    .rx0_data        (20'd0),
    .rx0_valid       (1'b0),
    .rx1_data        (20'd0),
    .rx1_valid       (1'b0),
    .phy_link_up     (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // clocks, the RX ones off frequency and phase to stay asynchronous
  always begin
    #470ps core_clk = 1'b1;
    #471ps core_clk = 1'b0;
  end

  always #1250ps fabric_clk = ~fabric_clk;

  initial begin
    #137ps;
    forever #469ps rx_fclk[0] = ~rx_fclk[0];
  end

  initial begin
    #311ps;
    forever #472ps rx_fclk[1] = ~rx_fclk[1];
  end

  // unknown outputs, counted from the release of the first reset
  bit checking = 1'b0;
  int errors = 0;
  int wrong [string];
  realtime last_wrong [string];

  task automatic check_output(string name, logic [39:0] value, bit zero);
    if ($isunknown(value) || (zero && value != '0)) begin
      errors++;
      wrong[name]++;
      last_wrong[name] = $realtime;
      if (errors <= 20)
        $display("%s = %b at %t", name, value, $realtime);
    end
  endtask

  // scan_out carries the last flop of a chain, which needs no reset outside test
  always @(core_clk or fabric_clk or rx_fclk) begin
    if (checking) begin
      check_output("wc_app_ready", wc_app_ready, 1'b0);
      check_output("wc_commit_valid", wc_commit_valid, 1'b0);
      check_output("ahb_hreadyout", ahb_hreadyout, 1'b0);
      check_output("ahb_hresp", ahb_hresp, 1'b0);
      check_output("tx_fclk", tx_fclk, 1'b0);
      for (int lane = 0; lane < 4; lane++) begin
        check_output($sformatf("tx%0d_valid", lane), tx_valid[lane], 1'b0);
        check_output($sformatf("tx%0d_data", lane), tx_data[lane], tx_valid[lane] === 1'b0);
      end
    end
  end

  // resets from power-up at their minimum lengths, then each alone
  localparam realtime CORE_RESET = 64 * 941ps;
  localparam realtime FABRIC_RESET = 16 * 2500ps;

  initial begin
    #FABRIC_RESET;
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    #(CORE_RESET - FABRIC_RESET);
    core_rst_n = 1'b1;
    #500ns;

    fabric_rst_n = 1'b0;
    #FABRIC_RESET;
    fabric_rst_n = 1'b1;
    #300ns;

    core_rst_n = 1'b0;
    #CORE_RESET;
    core_rst_n = 1'b1;
    #500ns;

    foreach (wrong[name])
      $display("%s wrong in %0d samples, the last at %t", name, wrong[name], last_wrong[name]);
    if (errors == 0)
      $display("PASS reset_x");
    else
      $error("FAIL reset_x: %0d unknown or wrong output samples", errors);
    $finish;
  end

endmodule
