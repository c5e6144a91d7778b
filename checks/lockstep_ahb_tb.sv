`timescale 1ns/1ps

module mlw_lockstep_ahb_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] FABRIC_STATUS = 12'h004;
  localparam logic [11:0] QUEUE_ENABLE = 12'h010;
  localparam logic [11:0] LINK_STATUS = 12'h014;
  localparam logic [11:0] CONFIG = 12'h01C;
  localparam logic [11:0] DROP_COUNT = 12'h020;
  localparam logic [11:0] RETAIN_PEAK = 12'h024;
  localparam logic [11:0] UNMAPPED = 12'h028;
  localparam realtime RESET_LENGTH = 100.0;
  // word transfers to 0x024 in the script below, the one cut by the fabric reset included
  localparam int EXCUSED_TRANSFERS = 13;

  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic [1:0]  rx_fclk = '0;
  logic        core_rst_n = 0;
  logic        fabric_rst_n = 0;

  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        wc_app_ready;
  logic        wc_commit_valid;
  logic [3:0]  wc_commit_queue;
  logic [31:0] wc_commit_seq;
  logic [3:0]  tx_fclk;
  logic [39:0] tx0_data;
  logic [39:0] tx1_data;
  logic [39:0] tx2_data;
  logic [39:0] tx3_data;
  logic        tx0_valid;
  logic        tx1_valid;
  logic        tx2_valid;
  logic        tx3_valid;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  mlw dut (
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
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tx_fclk         (tx_fclk),
    .tx0_data        (tx0_data),
    .tx1_data        (tx1_data),
    .tx2_data        (tx2_data),
    .tx3_data        (tx3_data),
    .tx0_valid       (tx0_valid),
    .tx1_valid       (tx1_valid),
    .tx2_valid       (tx2_valid),
    .tx3_valid       (tx3_valid),
    .rx_fclk         (rx_fclk),
    .rx0_data        (20'd0),
    .rx1_data        (20'd0),
    .rx0_valid       (1'b0),
    .rx1_valid       (1'b0),
    .phy_link_up     (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // clocks
  always #(0.941 / 2) core_clk = !core_clk;
  always #(2.5 / 2) fabric_clk = !fabric_clk;
  always #(0.937 / 2) rx_fclk[0] = !rx_fclk[0];
  always #(0.946 / 2) rx_fclk[1] = !rx_fclk[1];

  int errors = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // transfers, pipelined: the bus is driven at the falling edge, and an address is driven only in a
  // cycle whose ready is high, so it is taken at the next rising edge
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
    int          idle_before;
  } transfer_t;

  transfer_t   script [$];
  transfer_t   in_data;
  bit          data_valid = 0;
  int          done_count = 0;
  logic [31:0] last_read [logic [11:0]];

  function automatic void add(bit write, logic [11:0] address, bit expect_error, int idle_before = 0,
                              logic [2:0] size = 3'd2);
    transfer_t step;
    step.write = write;
    step.address = address;
    step.size = size;
    step.wdata = $urandom;
    step.expect_error = expect_error;
    step.idle_before = idle_before;
    script.push_back(step);
  endfunction

  task automatic run_script();
    while (script.size() > 0 || data_valid) begin
      @(negedge fabric_clk);

      // a fabric reset ends the transfer in its data phase
      if (!fabric_rst_n) begin
        data_valid = 0;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        continue;
      end

      if (data_valid)
        ahb_hwdata = in_data.write ? in_data.wdata : 32'($urandom);
      if (ahb_hreadyout !== 1'b1) begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        continue;
      end

      // the rising edge ahead ends the data phase and takes whatever address is driven now
      if (data_valid) begin
        if (ahb_hresp !== in_data.expect_error)
          report_error($sformatf("%s %03h answered %s", in_data.write ? "write" : "read", in_data.address,
                                 ahb_hresp ? "ERROR" : "OKAY"));
        if (!in_data.write && !ahb_hresp)
          last_read[in_data.address] = ahb_hrdata;
        data_valid = 0;
        done_count++;
      end
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      if (script.size() > 0) begin
        if (script[0].idle_before > 0) begin
          script[0].idle_before--;
        end else begin
          in_data = script.pop_front();
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = in_data.address;
          ahb_hwrite = in_data.write;
          ahb_hsize = in_data.size;
          data_valid = 1;
        end
      end
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    if (last_read[address] !== value)
      report_error($sformatf("read %03h gave %08h, expected %08h", address, last_read[address], value));
  endtask

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1;
    fabric_rst_n = 1;
    repeat (20) @(posedge fabric_clk);

    // read data left by a RETAIN_PEAK read, held through wait states of a write and idle cycles
    add(0, ID, 0);
    add(0, RETAIN_PEAK, 0);
    add(1, QUEUE_ENABLE, 0);
    add(0, ID, 0, 5);
    add(0, ID, 0);
    add(0, RETAIN_PEAK, 0);
    add(0, CONFIG, 0, 3);

    // back to back: each neighbour of a RETAIN_PEAK transfer is compared from its address phase on
    add(1, RETAIN_PEAK, 0);
    add(0, DROP_COUNT, 0);
    add(0, RETAIN_PEAK, 0);
    add(0, UNMAPPED, 1);
    add(1, UNMAPPED, 1);
    add(0, RETAIN_PEAK, 0);
    add(0, RETAIN_PEAK, 0);
    add(0, FABRIC_STATUS, 0);
    add(0, RETAIN_PEAK, 0);
    add(0, LINK_STATUS, 0);
    add(1, RETAIN_PEAK, 0);
    add(1, QUEUE_ENABLE, 0);
    add(0, QUEUE_ENABLE, 0);

    // other sizes and the misaligned words at 0x024 are unmapped on both copies and stay compared
    add(0, RETAIN_PEAK, 1, 2, 3'd1);
    add(1, RETAIN_PEAK, 1, 0, 3'd0);
    add(0, RETAIN_PEAK + 12'h2, 1);
    add(0, ID, 0);
    run_script();
    expect_read(ID, 32'h4D4C_5701);
    expect_read(RETAIN_PEAK, 32'h0);
    expect_read(CONFIG, 32'd9);

    // a fabric reset in the middle of a RETAIN_PEAK read ends the transfer on both copies
    add(0, ID, 0);
    add(0, RETAIN_PEAK, 0);
    add(1, QUEUE_ENABLE, 0);
    add(0, ID, 0);
    fork
      run_script();
      begin
        @(posedge fabric_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hreadyout && ahb_haddr == RETAIN_PEAK));
        @(posedge fabric_clk);
        #0.3;
        fabric_rst_n = 0;
        #(RESET_LENGTH);
        fabric_rst_n = 1;
      end
    join

    // a core reset in the middle of a RETAIN_PEAK read gets ERROR from both copies, as do the
    // transfers while the core domain is in reset
    add(0, ID, 0);
    add(0, RETAIN_PEAK, 1);
    add(0, RETAIN_PEAK, 1, 4);
    add(1, RETAIN_PEAK, 1);
    fork
      run_script();
      begin
        @(posedge fabric_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hreadyout && ahb_haddr == RETAIN_PEAK));
        #0.3;
        core_rst_n = 0;
      end
    join
    #(RESET_LENGTH);
    core_rst_n = 1;
    repeat (20) @(posedge fabric_clk);
    add(0, RETAIN_PEAK, 0);
    add(0, ID, 0);
    run_script();
    expect_read(RETAIN_PEAK, 32'h0);

    repeat (10) @(posedge fabric_clk);
    $display("bench: %0d transfers, %0d of them to RETAIN_PEAK excused, held read data differing in %0d compares",
             done_count, dut.excused_transfers, dut.held_cycles);
    if (dut.excused_transfers != EXCUSED_TRANSFERS)
      report_error($sformatf("%0d transfers to 0x024 excused, %0d expected", dut.excused_transfers, EXCUSED_TRANSFERS));
    if (dut.held_cycles == 0)
      report_error("read data left by a 0x024 read was never held");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    report_error("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
