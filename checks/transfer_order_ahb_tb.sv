`timescale 1ns/1ps

module mlw_order_ahb_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] FABRIC_STATUS = 12'h004;
  localparam logic [11:0] QUEUE_ENABLE = 12'h010;
  localparam logic [11:0] LINK_STATUS = 12'h014;
  localparam logic [11:0] REJECT_COUNT = 12'h018;
  localparam logic [11:0] CONFIG = 12'h01C;
  localparam logic [11:0] DROP_COUNT = 12'h020;
  localparam logic [11:0] RETAIN_PEAK = 12'h024;
  localparam logic [11:0] UNMAPPED = 12'h028;
  localparam logic [11:0] RING_BASE = 12'h100;
  localparam logic [11:0] RING_CONFIG = 12'h104;
  localparam logic [11:0] NEXT_SEQ = 12'h108;
  localparam logic [11:0] NEXT_LINE_SEQ = 12'h10C;
  localparam logic [11:0] COMMITTED_SEQ = 12'h110;
  localparam logic [11:0] PAST_LAST_QUEUE = 12'h220;
  localparam realtime RESET_LENGTH = 100.0;
  localparam int GUARD_CYCLES = 4096;
  localparam int COMPLETION_DELAY = 600;

  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic [1:0]  rx_fclk = '0;
  logic        core_rst_n = 0;
  logic        fabric_rst_n = 0;
  logic        phy_link_up = 0;
  realtime     core_period = 0.833;

  logic        wc_app_valid = 0;
  logic        wc_app_ready;
  logic [63:0] wc_app_desc = '0;
  logic [127:0] wc_app_data = '0;
  logic        wc_commit_valid;
  logic [3:0]  wc_commit_queue;
  logic [31:0] wc_commit_seq;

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

  logic [3:0]  tx_fclk;
  logic [39:0] tx0_data;
  logic [39:0] tx1_data;
  logic [39:0] tx2_data;
  logic [39:0] tx3_data;
  logic        tx0_valid;
  logic        tx1_valid;
  logic        tx2_valid;
  logic        tx3_valid;
  logic [19:0] rx0_data = '0;
  logic        rx0_valid = 0;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  mlw dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wc_app_valid    (wc_app_valid),
    .wc_app_ready    (wc_app_ready),
    .wc_app_desc     (wc_app_desc),
    .wc_app_data     (wc_app_data),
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
    .rx0_data        (rx0_data),
    .rx1_data        (20'd0),
    .rx0_valid       (rx0_valid),
    .rx1_valid       (1'b0),
    .phy_link_up     (phy_link_up),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2);
        core_clk = !core_clk;
      end
      forever begin
        #(2.5 / 2);
        fabric_clk = !fabric_clk;
      end
      forever begin
        #(core_period * 0.993 / 2);
        rx_fclk[0] = !rx_fclk[0];
      end
      forever begin
        #(core_period * 1.004 / 2);
        rx_fclk[1] = !rx_fclk[1];
      end
    join
  end

  int errors = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // appends of 4 KiB to queue 0, a batch end every second one, each beat held until taken
  bit          appending = 0;
  int          beat = 0;
  int          appends_sent = 0;
  logic        ready_seen = 0;

  always @(negedge core_clk) begin
    if (wc_app_valid && ready_seen === 1'b1) begin
      beat++;
      if (beat == 256) begin
        beat = 0;
        appends_sent++;
      end
    end
    ready_seen = wc_app_ready;
    wc_app_valid = appending;
    wc_app_desc = (beat == 0) ? {4'd0, 8'h5A, 36'(appends_sent), 2'b00, appends_sent[0], 13'd4096} : {$urandom, $urandom};
    wc_app_data = {$urandom, $urandom, $urandom, $urandom};
  end

  // partner: each flush read answered on RX lane 0 after a fixed delay
  int          frame_beats = 0;
  logic [19:0] answers [$];
  realtime     answer_due [$];
  int          flushes = 0;

  always @(negedge core_clk) begin
    if (tx0_valid === 1'b1) begin
      if (frame_beats > 0)
        frame_beats--;
      else if (tx0_data[3:0] == 4'h1)
        frame_beats = 13;
      else if (tx0_data[3:0] == 4'h2) begin
        answers.push_back({tx0_data[31:24], tx0_data[15:4]});
        answer_due.push_back($realtime + COMPLETION_DELAY * core_period);
        flushes++;
      end
    end
  end

  always @(negedge rx_fclk[0]) begin
    rx0_valid = 0;
    rx0_data = '0;
    if (answers.size() > 0 && answer_due[0] <= $realtime) begin
      rx0_valid = 1;
      rx0_data = answers.pop_front();
      void'(answer_due.pop_front());
    end
  end

  // transfers, pipelined: the bus is driven at the falling edge, and an address is driven only in a
  // cycle whose ready is high, so it is taken at the next rising edge
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
  } transfer_t;

  transfer_t   script [$];
  transfer_t   in_data;
  bit          data_valid = 0;
  int          done_count = 0;
  int          peak_count = 0;
  logic [31:0] last_read [logic [11:0]];
  logic [31:0] peak_floor = '0;

  function automatic void add(bit write, logic [11:0] address, bit expect_error = 0, logic [2:0] size = 3'd2,
                              logic [31:0] wdata = 32'($urandom));
    transfer_t step;
    step.write = write;
    step.address = address;
    step.size = size;
    step.wdata = wdata;
    step.expect_error = expect_error;
    script.push_back(step);
  endfunction

  // RETAIN_PEAK never falls but by a write, and reads 0 to 128
  function automatic void check_read(logic [11:0] address, logic [31:0] value);
    case (address)
      ID:
        if (value !== 32'h4D4C_5701)
          report_error($sformatf("ID reads %08h", value));
      FABRIC_STATUS:
        if (value !== 32'h1)
          report_error($sformatf("FABRIC_STATUS reads %08h", value));
      CONFIG:
        if (value !== 32'd9)
          report_error($sformatf("CONFIG reads %08h", value));
      QUEUE_ENABLE:
        if (value !== 32'h1)
          report_error($sformatf("QUEUE_ENABLE reads %08h", value));
      RETAIN_PEAK: begin
        if ($isunknown(value) || value > 128 || value < peak_floor)
          report_error($sformatf("RETAIN_PEAK reads %08h after %0d", value, peak_floor));
        peak_floor = value;
        peak_count++;
      end
      LINK_STATUS:
        if ($isunknown(value) || value[0] !== 1'b1 || value[23:16] > 128 || value[31:24] != 0)
          report_error($sformatf("LINK_STATUS reads %08h", value));
      default: ;
    endcase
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
        if (!in_data.write && !ahb_hresp) begin
          last_read[in_data.address] = ahb_hrdata;
          check_read(in_data.address, ahb_hrdata);
        end
        if (in_data.write && !ahb_hresp && in_data.address == RETAIN_PEAK)
          peak_floor = '0;
        data_valid = 0;
        done_count++;
      end
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      if (script.size() > 0) begin
        in_data = script.pop_front();
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = in_data.address;
        ahb_hwrite = in_data.write;
        ahb_hsize = in_data.size;
        data_valid = 1;
      end
    end
  endtask

  initial begin
    #(RESET_LENGTH);
    phy_link_up = 1;
    fabric_rst_n = 1;
    core_rst_n = 1;
    repeat (20) @(posedge fabric_clk);

    // queue 0 set up and enabled, then appends run to the end
    add(0, FABRIC_STATUS);
    add(1, RING_BASE, 0, 3'd2, 32'h0001_0000);
    add(1, RING_CONFIG, 0, 3'd2, {11'd0, 5'd10, 16'd0});
    add(1, QUEUE_ENABLE, 0, 3'd2, 32'h1);
    add(0, QUEUE_ENABLE);
    run_script();
    appending = 1;

    // lines pile up while the guard holds every flush back
    for (int round = 0; round < 20; round++) begin
      add(0, RETAIN_PEAK);
      add(0, LINK_STATUS);
      add(0, RETAIN_PEAK);
      add(0, ID);
      add(0, RETAIN_PEAK);
      add(0, NEXT_SEQ);
    end
    run_script();
    repeat (GUARD_CYCLES + 200) @(posedge core_clk);

    // with completions the retained count rises and falls; every clear lets the register follow it
    // up again, so back-to-back reads meet cycles in which it takes a new largest count
    for (int round = 0; round < 120; round++) begin
      add(1, RETAIN_PEAK);
      add(0, RETAIN_PEAK);
      add(0, RETAIN_PEAK);
      add(0, LINK_STATUS);
      add(0, RETAIN_PEAK);
      add(0, RETAIN_PEAK);
      add(0, DROP_COUNT);
      add(0, RETAIN_PEAK);
      case (round % 8)
        0: add(0, COMMITTED_SEQ);
        1: add(0, NEXT_LINE_SEQ);
        2: add(0, RING_BASE);
        3: add(1, RING_BASE, 1);
        4: add(0, UNMAPPED, 1);
        5: add(0, PAST_LAST_QUEUE, 1);
        6: add(0, RETAIN_PEAK, 1, 3'd1);
        7: add(0, RETAIN_PEAK + 12'h2, 1);
      endcase
      add(0, REJECT_COUNT);
      add(0, CONFIG);
      add(1, DROP_COUNT);
      add(0, RETAIN_PEAK);
    end
    run_script();

    // a fabric reset in the middle of a RETAIN_PEAK read ends the transfer on both copies
    add(0, ID);
    add(0, RETAIN_PEAK);
    add(0, RETAIN_PEAK);
    add(0, ID);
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
    repeat (4) @(posedge fabric_clk);
    add(0, RETAIN_PEAK);
    add(0, ID);
    run_script();

    appending = 0;
    repeat (COMPLETION_DELAY + 400) @(posedge core_clk);
    $display("bench: %0d transfers, %0d RETAIN_PEAK reads, %0d appends, %0d flushes answered", done_count, peak_count,
             appends_sent, flushes);
    if (flushes == 0)
      report_error("no flush was answered");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    report_error("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
