`timescale 1ns/1ps

module mlw_tb;

  import mlw_ref_pkg::*;
  import mlw_bench_pkg::*;

  localparam realtime NEVER = 1.0e12;

  // clocks and resets
  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic [1:0]  rx_fclk = '0;
  logic        core_rst_n = 0;
  logic        fabric_rst_n = 0;
  logic        phy_link_up = 0;
  bit          rx_clock_run [2] = '{1, 1};
  bit          clocks_on = 0;
  realtime     core_low = 0;
  realtime     rx_phase [2];

  // append port
  logic        wc_app_valid;
  logic        wc_app_ready;
  logic [63:0] wc_app_desc;
  logic [127:0] wc_app_data;
  logic        wc_commit_valid;
  logic [3:0]  wc_commit_queue;
  logic [31:0] wc_commit_seq;

  // registers
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // link
  logic [3:0]  tx_fclk;
  logic [39:0] tx0_data;
  logic [39:0] tx1_data;
  logic [39:0] tx2_data;
  logic [39:0] tx3_data;
  logic        tx0_valid;
  logic        tx1_valid;
  logic        tx2_valid;
  logic        tx3_valid;
  logic [19:0] rx0_data;
  logic [19:0] rx1_data;
  logic        rx0_valid;
  logic        rx1_valid;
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
    .rx1_data        (rx1_data),
    .rx0_valid       (rx0_valid),
    .rx1_valid       (rx1_valid),
    .phy_link_up     (phy_link_up),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  mlw_append_driver u_append (
    .clk   (core_clk),
    .ready (wc_app_ready),
    .valid (wc_app_valid),
    .desc  (wc_app_desc),
    .data  (wc_app_data)
  );

  mlw_ahb_master u_ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  mlw_link_partner u_partner (
    .core_clk    (core_clk),
    .tx_fclk     (tx_fclk),
    .tx0_data    (tx0_data),
    .tx0_valid   (tx0_valid),
    .tx1_data    (tx1_data),
    .tx1_valid   (tx1_valid),
    .tx2_data    (tx2_data),
    .tx2_valid   (tx2_valid),
    .tx3_data    (tx3_data),
    .tx3_valid   (tx3_valid),
    .rx_fclk     (rx_fclk),
    .rx0_data    (rx0_data),
    .rx0_valid   (rx0_valid),
    .rx1_data    (rx1_data),
    .rx1_valid   (rx1_valid),
    .phy_link_up (phy_link_up)
  );

  mlw_commit_monitor u_monitor (
    .clk          (core_clk),
    .commit_valid (wc_commit_valid),
    .commit_queue (wc_commit_queue),
    .commit_seq   (wc_commit_seq),
    .app_ready    (wc_app_ready)
  );

  // clock generators
  initial begin
    wait (clocks_on);
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_low);
    end
  end

  initial begin
    wait (clocks_on);
    #(0.3);
    forever begin
      fabric_clk = ~fabric_clk;
      #(fabric_period / 2);
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[0]);
    forever begin
      rx_fclk[0] = rx_clock_run[0] ? ~rx_fclk[0] : 1'b0;
      #(rx_period[0] / 2);
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[1]);
    forever begin
      rx_fclk[1] = rx_clock_run[1] ? ~rx_fclk[1] : 1'b0;
      #(rx_period[1] / 2);
    end
  end

  // run control
  string   test_name = "workload";
  int      seed = 1;
  realtime watchdog_ns = 200000.0;
  int      workload_kib = 1024;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic finish_run();
    $display("bench: test %s seed %0d, %0d appends, %0d payload bytes, %0d new lines, %0d frames, %0d flushes",
             test_name, seed, accepted_appends, accepted_payload, new_lines_seen, frames_seen, flushes_seen);
    $display("bench: %0d completions sent, %0d commit reports, %0d replayed lines, %0d cut frames, %0.1f us",
             completions_sent, commit_reports, u_partner.replay_lines, u_partner.cut_frames, $realtime / 1000.0);
    $display("bench: %0d commits held to the latency bound, %0d stale bursts", latency_checked, u_partner.stale_bursts);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // guard tracking: no flush until the link has been up 4096 core cycles after a core reset
  bit      guard_over = 0;
  realtime guard_start = 0;

  function automatic void guard_update();
    no_flush_before = guard_over ? 0.0 : guard_start + (GUARD_CYCLES - 2) * core_period;
  endfunction

  function automatic void guard_restart();
    guard_over = 0;
    guard_start = phy_link_up ? $realtime : NEVER;
    guard_update();
  endfunction

  task automatic set_link(bit up);
    if (!guard_over && !core_in_reset) begin
      if (!up && phy_link_up) begin
        if ($realtime - guard_start >= GUARD_CYCLES * core_period)
          guard_over = 1;
        else
          guard_start = NEVER;
      end
      if (up && !phy_link_up)
        guard_start = $realtime;
    end
    phy_link_up = up;
    guard_update();
  endtask

  // resets
  realtime core_reset_min = 0;
  realtime fabric_reset_min = 0;

  task automatic core_reset_assert();
    core_rst_n = 0;
    core_in_reset = 1;
    append_queue.delete();
    mlw_ref_pkg::core_reset();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    guard_restart();
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n = 0;
    fabric_in_reset = 1;
  endtask

  task automatic fabric_reset_release();
    fabric_rst_n = 1;
    fabric_in_reset = 0;
  endtask

  task automatic core_reset_pulse(realtime length);
    #(0.1 + ($urandom % 800) / 1000.0);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // registers
  task automatic reg_write(logic [31:0] addr, logic [31:0] value, bit expect_error = 0);
    bit error;
    u_ahb.write(addr[11:0], value, error);
    if (error != expect_error)
      report_error($sformatf("AHB write %03h = %08h: %s, expected %s", addr[11:0], value,
                             error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    u_ahb.read(addr[11:0], value, error);
    if (error != expect_error)
      report_error($sformatf("AHB read %03h: %s, expected %s", addr[11:0],
                             error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr[11:0], value,
                             expected, mask));
  endtask

  task automatic wait_core_ready(int limit = 200);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_FABRIC_STATUS, value);
      if (value[0] === 1'b1)
        return;
      fabric_cycles(4);
    end
    report_error("FABRIC_STATUS core_ready never rose");
  endtask

  // queues
  logic [15:0] enable_mask = '0;

  task automatic setup_queue(int queue, logic [31:0] base, int log2, int timeout);
    reg_write(queue_reg(queue, QREG_RING_BASE), base);
    reg_write(queue_reg(queue, QREG_RING_CONFIG), {11'h0, 5'(log2), 16'(timeout)});
    ring_base[queue] = base;
    ring_log2[queue] = 5'(log2);
    if (timeout != 0)
      early_close_allowed[queue] = 1;
  endtask

  task automatic set_enables(logic [15:0] mask);
    reg_write(REG_QUEUE_ENABLE, 32'(mask));
    for (int q = 0; q < QUEUE_IDS; q++) begin
      if (queue_enabled[q] && !mask[q])
        early_close_allowed[q] = 1;
      queue_enabled[q] = mask[q] && (q < num_queues);
    end
    enable_mask = mask;
  endtask

  task automatic setup_queues(int count, int timeout = 0);
    for (int q = 0; q < count; q++)
      setup_queue(q, $urandom, 8 + $urandom % 12, timeout);
    set_enables(16'((32'h1 << count) - 1));
  endtask

  function automatic void push_append(int queue, int length, bit batch_end);
    append_request_t request;
    logic [35:0] lba;
    lba = {$urandom, $urandom};
    request.desc = make_descriptor(queue, length, batch_end, lba, 8'($urandom), 2'($urandom));
    request.key = take_key();
    append_queue.push_back(request);
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom % 100;
    if (pick < 55)
      return 1 + $urandom % 128;
    if (pick < 85)
      return 129 + $urandom % 896;
    return 1025 + $urandom % 3072;
  endfunction

  task automatic wait_appends_sent(int limit = 200000);
    for (int i = 0; i < limit; i++) begin
      if (append_queue.size() == 0 && !append_busy)
        return;
      @(posedge core_clk);
    end
    report_error($sformatf("append port stalled with %0d appends waiting", append_queue.size()));
  endtask

  function automatic int pending_batches();
    int count;
    count = 0;
    for (int q = 0; q < QUEUE_IDS; q++)
      count += uncommitted_batches(q);
    return count;
  endfunction

  // liveness: every batch end is committed once traffic stops
  task automatic wait_committed(int limit = 20000);
    wait_appends_sent();
    for (int i = 0; i < limit; i++) begin
      if (pending_batches() == 0)
        return;
      @(posedge core_clk);
    end
    for (int q = 0; q < QUEUE_IDS; q++)
      if (uncommitted_batches(q) > 0)
        report_error($sformatf("queue %0d: %0d batch ends not committed after %0d cycles (committed %h, last batch %h)",
                               q, uncommitted_batches(q), limit, committed[q], last_batch_seq[q]));
  endtask

  task automatic wait_sent(int queue, int limit);
    for (int i = 0; i < limit; i++) begin
      if (unsent_bytes(queue) == 0)
        return;
      @(posedge core_clk);
    end
    report_error($sformatf("queue %0d: %0d bytes never reached the partner", queue, unsent_bytes(queue)));
  endtask

  task automatic check_queue_registers();
    for (int q = 0; q < num_queues; q++) begin
      reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), committed[q]);
      reg_expect(queue_reg(q, QREG_NEXT_SEQ), next_seq[q]);
      if (unsent_bytes(q) == 0)
        reg_expect(queue_reg(q, QREG_NEXT_LINE_SEQ), expected_line_seq(q));
    end
    reg_expect(REG_REJECT_COUNT, reject_count);
  endtask

  // guard end, seen by time and in LINK_STATUS
  task automatic wait_guard();
    logic [31:0] value;
    while ($realtime < no_flush_before + 40 * core_period)
      @(posedge core_clk);
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_LINK_STATUS, value);
      if (value[2] === 1'b0)
        return;
      cycles(20);
    end
    report_error("LINK_STATUS guard bit still set after the guard time");
  endtask

  task automatic final_batches(logic [15:0] mask);
    for (int q = 0; q < QUEUE_IDS; q++)
      if (mask[q] && queue_enabled[q])
        push_append(q, 1 + $urandom % 200, 1);
  endtask

  // throughput at the append port over the last three quarters of a phase
  task automatic measure(longint total, string figure, output real bits_per_cycle);
    longint start_bytes;
    longint first_bytes;
    realtime first_time;
    int limit;
    start_bytes = payload_bytes;
    limit = 0;
    while (payload_bytes < start_bytes + total / 4 && limit < 400000) begin
      @(posedge core_clk);
      limit++;
    end
    first_bytes = payload_bytes;
    first_time = $realtime;
    while (payload_bytes < start_bytes + total && limit < 400000) begin
      @(posedge core_clk);
      limit++;
    end
    if (limit >= 400000)
      report_error($sformatf("%s: traffic did not finish", figure));
    if ($realtime > first_time)
      bits_per_cycle = (payload_bytes - first_bytes) * 8.0 / (($realtime - first_time) / core_period);
    else
      bits_per_cycle = 0.0;
    $display("FIGURE %s %0.2f", figure, bits_per_cycle);
  endtask

  // background traffic
  bit traffic_on = 0;

  task automatic background_traffic(int queues, int batch_percent);
    while (traffic_on) begin
      if (append_queue.size() < 3 && !core_in_reset)
        push_append($urandom % queues, random_length(), ($urandom % 100) < batch_percent);
      @(posedge core_clk);
    end
  endtask

  // start-up: both resets, then the block's size from CONFIG
  task automatic start_up();
    logic [31:0] value;
    mlw_ref_pkg::init(14);
    core_reset_min = 64 * core_period;
    if (16 * fabric_period > core_reset_min)
      core_reset_min = 16 * fabric_period;
    fabric_reset_min = 16 * fabric_period;
    if (16 * core_period > fabric_reset_min)
      fabric_reset_min = 16 * core_period;
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_in_reset = 1;
    fabric_in_reset = 1;
    phy_link_up = 1;
    clocks_on = 1;
    #(core_reset_min + 20.0);
    fabric_reset_release();
    #(3.3);
    core_reset_release();
    fabric_cycles(2);
    wait_core_ready();
    reg_read(REG_CONFIG, value);
    if (value[7:0] < 8 || value[7:0] > 14 || value[31:8] != 0) begin
      report_error($sformatf("CONFIG reads %08h, NUM_QUEUES out of 8..14", value));
      num_queues = 14;
    end
    else
      num_queues = int'(value[7:0]);
  endtask

  // sustained throughput, group commit every 16 KiB per queue, 1.9 us round trip
  task automatic test_workload();
    longint total;
    longint per_queue [4];
    real bits_4k;
    real bits_64b;
    int appends;

    completion_delay = 2019;
    completion_jitter = 0;
    gap_percent = 0;
    setup_queues(4);
    wait_guard();
    total = longint'(workload_kib) * 1024;

    // 4 KiB appends
    per_queue = '{0, 0, 0, 0};
    appends = int'(total / 4096);
    for (int i = 0; i < appends; i++) begin
      int queue;
      queue = i % 4;
      per_queue[queue] += 4096;
      push_append(queue, 4096, (per_queue[queue] % 16384 == 0) || (i >= appends - 4));
    end
    measure(total, "payload_bits_per_cycle_4k", bits_4k);
    wait_committed(12000);

    // 64-byte appends
    per_queue = '{0, 0, 0, 0};
    appends = int'(total / 64);
    for (int i = 0; i < appends; i++) begin
      int queue;
      queue = i % 4;
      per_queue[queue] += 64;
      push_append(queue, 64, (per_queue[queue] % 16384 == 0) || (i >= appends - 4));
    end
    measure(total, "payload_bits_per_cycle_64b", bits_64b);
    wait_committed(12000);

    if (latency_samples == 0)
      report_error("no commit latency was measured");
    $display("FIGURE commit_latency_core_cycles %0.2f", worst_latency / core_period);
    $display("bench: %0d latency samples, %0d held to the bound", latency_samples, latency_checked);
    if (latency_checked == 0)
      report_error("no completion was held to the commit latency bound");
    check_queue_registers();
  endtask

  // random appends over many queues, with rejects, gaps, timeouts and a disorderly partner
  task automatic test_random();
    int active;
    int count;
    logic [15:0] mask;

    completion_delay = 200 + $urandom % 1500;
    completion_jitter = 400;
    duplicate_percent = 5;
    stale_percent = 5;
    stale_burst_percent = 100;
    gap_percent = 10 + $urandom % 30;
    count = 300;
    void'($value$plusargs("appends=%d", count));
    active = 4 + $urandom % (num_queues - 3);
    for (int q = 0; q < active; q++)
      setup_queue(q, $urandom, $urandom % 24, (($urandom % 3) == 0) ? 100 + $urandom % 500 : 0);
    mask = 16'((32'h1 << active) - 1);
    set_enables(mask);

    for (int i = 0; i < count; i++) begin
      int pick;
      pick = $urandom % 100;
      if (pick == 0)
        push_append(active + $urandom % (16 - active), random_length(), $urandom % 2);
      else if (pick == 1)
        push_append($urandom % active, 0, $urandom % 2);
      else if (pick == 2)
        push_append($urandom % active, 4097 + $urandom % 4095, $urandom % 2);
      else
        push_append($urandom % active, random_length(), ($urandom % 100) < 12);
    end
    wait_appends_sent();
    final_batches(mask);
    wait_committed(30000);
    for (int q = 0; q < active; q++)
      wait_sent(q, 3000);
    check_queue_registers();
  endtask

  // every queue active at once: no deadlock, all committed
  task automatic test_all_queues();
    longint total;
    real bits;
    int per_queue;

    completion_delay = 2019;
    setup_queues(num_queues);
    wait_guard();
    per_queue = 96;
    total = longint'(num_queues) * per_queue * 64;
    for (int i = 0; i < per_queue; i++)
      for (int q = 0; q < num_queues; q++)
        push_append(q, 64, (i % 32) == 31);
    measure(total, "all_queues_payload_bits_per_cycle_64b", bits);
    wait_committed(15000);
    check_queue_registers();
  endtask

  // one append per batch
  task automatic test_short_batches();
    real bits;
    completion_delay = 2019;
    setup_queues(4);
    wait_guard();
    for (int i = 0; i < 48; i++)
      push_append(i % 4, 4096, 1);
    measure(48 * 4096, "short_batch_payload_bits_per_cycle_4k", bits);
    wait_committed(12000);
    for (int i = 0; i < 256; i++)
      push_append(i % 4, 64, 1);
    measure(256 * 64, "short_batch_payload_bits_per_cycle_64b", bits);
    wait_committed(12000);

    // headers that cross byte 256, so a full line and its batch-end line close together
    for (int i = 0; i < 320; i++)
      push_append(i % 4, LINE_BYTES - HEADER_BYTES + 1 + $urandom % (HEADER_BYTES - 1) + LINE_BYTES * ($urandom % 3), 1);
    wait_committed(12000);
    check_queue_registers();
  endtask

  task automatic check_link_status(bit link, string where);
    logic [31:0] value;
    reg_read(REG_LINK_STATUS, value);
    if (value[0] !== link)
      report_error($sformatf("%s: LINK_STATUS link bit %b, expected %b", where, value[0], link));
    if (epoch_known && value[15:8] !== partner_epoch)
      report_error($sformatf("%s: LINK_STATUS epoch %0d, partner expects %0d", where, value[15:8], partner_epoch));
    if (value[23:16] > 128 || value[31:24] != 0 || value[7:3] != 0)
      report_error($sformatf("%s: LINK_STATUS %08h out of range", where, value));
  endtask

  task automatic drop_link_in_frame(int down_cycles);
    int limit;
    limit = 0;
    while (!partner_in_frame && limit < 5000) begin
      @(posedge core_clk);
      limit++;
    end
    cycles($urandom % 8);
    #(0.2);
    set_link(0);
    cycles(down_cycles);
    #(0.3);
    set_link(1);
  endtask

  // retrain: drops mid-frame, two in a row, late and lost completions
  task automatic test_retrain();
    int replay_flush;
    int limit;

    completion_delay = 500;
    completion_jitter = 100;
    duplicate_percent = 10;
    stale_percent = 10;
    stale_burst_percent = 60;
    gap_percent = 10;
    setup_queues(num_queues);
    wait_guard();
    traffic_on = 1;
    fork
      background_traffic(num_queues, 20);
    join_none
    cycles(2000);

    // completions keep arriving while the link is down, so some sit in the crossing
    deliver_while_down = 1;
    drop_link_in_frame(60);
    deliver_while_down = 0;
    cycles(1500);
    check_link_status(1, "after one retrain");

    // two drops in a row, the second during the replay
    drop_link_in_frame(40);
    cycles(5 + $urandom % 30);
    set_link(0);
    cycles(40);
    set_link(1);
    cycles(2000);
    check_link_status(1, "after two retrains");

    // short outages until the epoch has passed 32
    for (int i = 0; i < 36; i++) begin
      set_link(0);
      cycles(16 + $urandom % 24);
      set_link(1);
      cycles(60 + $urandom % 200);
    end
    cycles(1500);
    check_link_status(1, "after many retrains");

    // lost completions
    drop_percent = 40;
    cycles(2000);
    drop_percent = 0;

    // a long outage: completions return late with the old epoch
    set_link(0);
    cycles(30);
    check_link_status(0, "link down");
    cycles(800);
    set_link(1);
    cycles(1500);

    traffic_on = 0;
    wait_appends_sent();
    stale_percent = 0;
    stale_burst_percent = 0;
    duplicate_percent = 0;
    completion_jitter = 0;

    // last batch of every queue retained through a retrain, so only the sweep of the replay
    // flush can commit them, and full lines drained behind the replay
    hold_completions = 1;
    final_batches(enable_mask);
    wait_appends_sent();
    for (int q = 0; q < num_queues; q++)
      wait_sent(q, 3000);
    cycles(100);
    set_link(0);
    cycles(50);
    replay_flush = flushes_seen;
    set_link(1);
    push_append(0, LINE_BYTES - HEADER_BYTES, 0);
    push_append(1, LINE_BYTES - HEADER_BYTES, 0);
    limit = 0;
    while (flushes_seen == replay_flush && limit < 5000) begin
      @(posedge core_clk);
      limit++;
    end
    hold_completions = 0;
    limit = 0;
    while (!u_partner.newest_valid && limit < 5000) begin
      @(posedge core_clk);
      limit++;
    end
    if (!u_partner.newest_valid)
      report_error("the replay flush was never completed");
    cycles(LATENCY_CYCLES + num_queues + 3);
    for (int q = 0; q < num_queues; q++)
      if (uncommitted_batches(q) > 0)
        report_error($sformatf("queue %0d: batch end %0h not reported after the sweep of the replay flush",
                               q, last_batch_seq[q]));
    wait_committed(20000);
    check_link_status(1, "end");
    check_queue_registers();
  endtask

  task automatic restart_traffic(int queues);
    wait_core_ready();
    setup_queues(queues);
    traffic_on = 1;
    fork
      background_traffic(queues, 25);
    join_none
  endtask

  task automatic stop_traffic_and_commit();
    traffic_on = 0;
    wait_appends_sent();
    final_batches(enable_mask);
    wait_committed(20000);
  endtask

  // core reset alone: link up, during an outage, and with the RX clocks stopped
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;

    completion_delay = 2019;
    gap_percent = 5;
    setup_queues(4);
    wait_guard();
    traffic_on = 1;
    fork
      background_traffic(4, 25);
    join_none
    cycles(3000);

    // link up with flushes outstanding, accesses during and right after the reset
    fork
      begin
        #(0.1 + ($urandom % 800) / 1000.0);
        traffic_on = 0;
        core_reset_assert();
        #(150 * core_period);
        push_append(0, 64, 1);
        core_reset_release();
        u_ahb.read(REG_QUEUE_ENABLE, value, error);
        if (!error && value !== 32'h0)
          report_error($sformatf("QUEUE_ENABLE right after core reset reads %08h", value));
      end
      begin
        wait (core_in_reset);
        fabric_cycles(10);
        reg_read(REG_LINK_STATUS, value, 1);
        reg_expect(REG_ID, ID_VALUE);
        reg_write(REG_QUEUE_ENABLE, 32'h1, 1);
      end
    join
    wait_appends_sent();
    if (reject_count != 1)
      report_error($sformatf("append in the first cycle after core reset: %0d rejects counted", reject_count));
    restart_traffic(4);
    cycles(6000);
    stop_traffic_and_commit();
    check_queue_registers();

    // core reset during a link outage, old completions held back and released at the rise
    traffic_on = 1;
    fork
      background_traffic(4, 25);
    join_none
    cycles(1500);
    hold_completions = 1;
    cycles(800);
    set_link(0);
    cycles(50);
    traffic_on = 0;
    core_reset_pulse(core_reset_min);
    restart_traffic(4);
    cycles(4600);
    set_link(1);
    hold_completions = 0;
    cycles(6000);
    stop_traffic_and_commit();

    // core reset with both RX clocks stopped
    traffic_on = 1;
    fork
      background_traffic(4, 25);
    join_none
    cycles(2500);
    rx_clock_run = '{0, 0};
    cycles(30);
    traffic_on = 0;
    core_reset_pulse(core_reset_min);
    cycles(200);
    rx_clock_run = '{1, 1};
    restart_traffic(4);
    cycles(6000);
    stop_traffic_and_commit();
    check_queue_registers();
  endtask

  // fabric reset in the middle of AHB writes, with traffic running
  task automatic test_fabric_reset();
    logic [31:0] target;
    int spare;

    completion_delay = 700;
    gap_percent = 10;
    setup_queues(4);
    wait_guard();
    traffic_on = 1;
    fork
      background_traffic(4, 25);
    join_none
    spare = num_queues - 1;
    target = queue_reg(spare, QREG_NEXT_SEQ);

    for (int k = 0; k < 10; k++) begin
      logic [31:0] old_value;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] value;
      bit error;
      int waits;
      bit aborted;
      bit write_error;
      reg_read(target, old_value);
      first = $urandom;
      second = $urandom;
      fork
        u_ahb.transfer(1, target[11:0], 3'd2, 2'b10, first, value, error, waits, aborted);
        begin
          @(posedge fabric_clk);
          repeat (k / 2) @(posedge fabric_clk);
          if (k % 2)
            #(fabric_period / 2);
          #(0.2);
          fabric_reset_assert();
        end
      join
      #(fabric_reset_min);
      fabric_reset_release();
      u_ahb.write(target[11:0], second, write_error);
      reg_read(target, value);
      if (!write_error && value !== second)
        report_error($sformatf("fabric reset case %0d: write in the first cycle after reset was OKAY but reads %08h, expected %08h",
                               k, value, second));
      if (write_error && value !== old_value && value !== first)
        report_error($sformatf("fabric reset case %0d: NEXT_SEQ reads %08h, neither %08h nor %08h",
                               k, value, old_value, first));
      fabric_cycles(40);
      reg_write(target, second);
      fabric_cycles(40);
      reg_expect(target, second);
      set_next_seq(spare, second);
      reg_expect(REG_ID, ID_VALUE);
      cycles(200 + $urandom % 300);
    end
    stop_traffic_and_commit();
    check_queue_registers();
  endtask

  // minimum-length resets, alone and together, at each cycle of a register transfer
  task automatic test_reset_min();
    logic [31:0] target;
    int spare;

    completion_delay = 400;
    gap_percent = 10;
    spare = num_queues - 1;
    target = queue_reg(spare, QREG_NEXT_SEQ);
    setup_queues(4);

    for (int k = 0; k < 48; k++) begin
      int kind;
      int offset;
      logic [31:0] old_value;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] value;
      bit error;
      int waits;
      bit aborted;
      kind = k / 16;
      offset = k % 16;

      // random state: traffic of random length
      for (int i = 0; i < 4; i++)
        push_append($urandom % 4, random_length(), ($urandom % 4) == 0);
      cycles(20 + $urandom % 300);

      reg_read(target, old_value);
      first = $urandom;
      second = $urandom;
      fork
        u_ahb.transfer(1, target[11:0], 3'd2, 2'b10, first, value, error, waits, aborted);
        begin
          @(posedge fabric_clk);
          cycles(offset);
          #(0.1);
          if (kind != 1)
            core_reset_assert();
          if (kind != 0)
            fabric_reset_assert();
          #((kind == 1) ? fabric_reset_min : core_reset_min);
          if (kind != 0)
            fabric_reset_release();
          if (kind != 1)
            core_reset_release();
        end
      join
      if (kind == 0 && aborted)
        report_error($sformatf("reset case %0d: AHB write aborted by a core reset alone", k));

      if (kind != 1) begin
        wait_core_ready();
        reg_expect(target, 32'h0);
      end
      else begin
        reg_read(target, value);
        if (value !== old_value && value !== first)
          report_error($sformatf("reset case %0d: NEXT_SEQ reads %08h, neither %08h nor %08h",
                                 k, value, old_value, first));
      end
      reg_write(target, second);
      fabric_cycles(30);
      reg_expect(target, second);
      set_next_seq(spare, second);
      if (kind != 1)
        setup_queues(4);
    end

    wait_guard();
    for (int i = 0; i < 60; i++)
      push_append($urandom % 4, random_length(), ($urandom % 5) == 0);
    wait_appends_sent();
    final_batches(enable_mask);
    wait_committed(15000);
    check_queue_registers();
  endtask

  task automatic expect_error_transfer(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    u_ahb.transfer(write, addr, size, 2'b10, 32'hFFFF_FFFF, value, error, waits, aborted);
    if (!error)
      report_error($sformatf("%s (%s %03h size %0d) did not get ERROR", what, write ? "write" : "read", addr, size));
  endtask

  // QUEUE_ENABLE written against the first beat of an append of that queue, swept over the
  // cycle in which the enable takes effect. The append must be accepted whole or rejected whole.
  task automatic enable_race(int queue);
    int accepted_count;
    int rejected_count;
    logic [15:0] others;
    others = enable_mask & ~(16'h1 << queue);
    accepted_count = 0;
    rejected_count = 0;
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] seq_value;
      logic [31:0] reject_value;
      bit accepted;
      set_enables(others);
      enable_unknown[queue] = 1;
      fork
        set_enables(others | (16'h1 << queue));
        begin
          cycles(offset);
          push_append(queue, 17 + $urandom % 48, 0);
        end
      join
      wait_appends_sent();
      reg_read(queue_reg(queue, QREG_NEXT_SEQ), seq_value);
      reg_read(REG_REJECT_COUNT, reject_value);
      accepted = seq_value == next_seq[queue] + 32'd1;
      if (!accepted && seq_value != next_seq[queue])
        report_error($sformatf("enable race %0d: NEXT_SEQ moved from %08h to %08h", offset, next_seq[queue],
                               seq_value));
      if (reject_value != 32'(reject_count + (accepted ? 0 : 1)))
        report_error($sformatf("enable race %0d: REJECT_COUNT %0d with the append %s", offset, reject_value,
                               accepted ? "accepted" : "rejected"));
      if (!undecided[queue])
        report_error($sformatf("enable race %0d: the append was not seen", offset));
      resolve_append(queue, accepted);
      if (accepted)
        accepted_count++;
      else
        rejected_count++;
    end
    set_enables(others);
    wait_sent(queue, 400);
    set_enables(others | (16'h1 << queue));
    if (accepted_count == 0 || rejected_count == 0)
      report_error($sformatf("enable race: %0d appends accepted and %0d rejected, the sweep missed the edge",
                             accepted_count, rejected_count));
  endtask

  // register map, access rules and errors
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] all_queues;
    bit error;
    int waits;
    bit aborted;
    logic [11:0] unmapped [$];

    all_queues = (32'h1 << num_queues) - 1;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    if (u_ahb.last_waits != 0)
      report_error($sformatf("ID read took %0d wait states", u_ahb.last_waits));
    reg_expect(REG_FABRIC_STATUS, 32'h1);
    reg_expect(REG_CONFIG, 32'(num_queues));
    if (u_ahb.last_waits == 0)
      report_error("CONFIG read without wait states");
    reg_expect(REG_LINK_STATUS, 32'h0000_0005, 32'hFFFF_00FF);
    reg_expect(REG_QUEUE_ENABLE, 32'h0);
    reg_expect(REG_REJECT_COUNT, 32'h0);
    for (int q = 0; q < num_queues; q++) begin
      reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), 32'hFFFF_FFFF);
      reg_expect(queue_reg(q, QREG_NEXT_SEQ), 32'h0);
      reg_expect(queue_reg(q, QREG_NEXT_LINE_SEQ), 32'h0);
    end

    // read and write back
    reg_write(REG_QUEUE_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_ENABLE, all_queues);
    reg_write(REG_QUEUE_ENABLE, 32'h0);
    reg_expect(REG_QUEUE_ENABLE, 32'h0);
    for (int q = 0; q < num_queues; q++) begin
      logic [31:0] base;
      logic [31:0] seq;
      logic [31:0] line_seq;
      base = $urandom;
      seq = $urandom;
      line_seq = $urandom;
      reg_write(queue_reg(q, QREG_RING_BASE), base);
      reg_write(queue_reg(q, QREG_RING_CONFIG), 32'hFFFF_FFFF);
      reg_write(queue_reg(q, QREG_NEXT_SEQ), seq);
      reg_write(queue_reg(q, QREG_NEXT_LINE_SEQ), line_seq);
      reg_expect(queue_reg(q, QREG_RING_BASE), base);
      reg_expect(queue_reg(q, QREG_RING_CONFIG), 32'h001F_FFFF);
      reg_expect(queue_reg(q, QREG_NEXT_SEQ), seq);
      reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), seq - 1);
      reg_expect(queue_reg(q, QREG_NEXT_LINE_SEQ), line_seq);
      set_next_seq(q, seq);
      set_next_line_seq(q, line_seq);
    end

    // sizes, alignment, unmapped addresses
    expect_error_transfer(0, REG_ID, 3'd0, "byte read");
    expect_error_transfer(0, REG_ID, 3'd1, "halfword read");
    expect_error_transfer(0, REG_LINK_STATUS, 3'd3, "doubleword read");
    expect_error_transfer(1, REG_QUEUE_ENABLE, 3'd0, "byte write");
    expect_error_transfer(1, REG_QUEUE_ENABLE, 3'd1, "halfword write");
    expect_error_transfer(0, 12'h001, 3'd2, "misaligned read");
    expect_error_transfer(0, 12'h016, 3'd2, "misaligned read");
    expect_error_transfer(1, 12'h012, 3'd2, "misaligned write");
    expect_error_transfer(1, 12'h103, 3'd2, "misaligned write");
    reg_expect(REG_QUEUE_ENABLE, 32'h0);
    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h080, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                 12'h1F4, 12'hFFC, 12'h800};
    unmapped.push_back(queue_reg(num_queues, QREG_RING_BASE));
    unmapped.push_back(queue_reg(num_queues, QREG_COMMITTED_SEQ));
    unmapped.push_back(queue_reg(15, QREG_NEXT_SEQ));
    foreach (unmapped[i]) begin
      expect_error_transfer(0, unmapped[i], 3'd2, "unmapped read");
      expect_error_transfer(1, unmapped[i], 3'd2, "unmapped write");
    end
    reg_expect(REG_QUEUE_ENABLE, 32'h0);

    // IDLE and BUSY transfers do nothing
    u_ahb.transfer(1, REG_QUEUE_ENABLE, 3'd2, 2'b00, 32'h1, value, error, waits, aborted);
    if (error || waits != 0)
      report_error("IDLE transfer got ERROR or wait states");
    u_ahb.transfer(1, REG_QUEUE_ENABLE, 3'd2, 2'b01, 32'h1, value, error, waits, aborted);
    if (error || waits != 0)
      report_error("BUSY transfer got ERROR or wait states");
    reg_expect(REG_QUEUE_ENABLE, 32'h0);
    u_ahb.transfer(0, REG_ID, 3'd2, 2'b11, 32'h0, value, error, waits, aborted);
    if (error || value !== ID_VALUE)
      report_error("SEQ read of ID failed");

    // descriptor of an enabled queue is locked
    for (int q = 0; q < 4; q++)
      setup_queue(q, $urandom, 10, 0);
    set_enables(16'h0003);
    reg_write(queue_reg(0, QREG_RING_BASE), 32'h1234_5678, 1);
    reg_write(queue_reg(0, QREG_RING_CONFIG), 32'h0000_0001, 1);
    reg_write(queue_reg(1, QREG_NEXT_SEQ), 32'h5555_0000, 1);
    reg_write(queue_reg(1, QREG_NEXT_LINE_SEQ), 32'h7777_0000, 1);
    reg_expect(queue_reg(0, QREG_RING_BASE), ring_base[0]);
    reg_expect(queue_reg(0, QREG_RING_CONFIG), {11'h0, ring_log2[0], 16'h0});
    reg_expect(queue_reg(1, QREG_NEXT_SEQ), next_seq[1]);
    reg_expect(queue_reg(1, QREG_NEXT_LINE_SEQ), expected_line_seq(1));
    reg_expect(queue_reg(1, QREG_COMMITTED_SEQ), committed[1]);
    reg_write(queue_reg(2, QREG_NEXT_SEQ), 32'h0000_0100);
    set_next_seq(2, 32'h0000_0100);
    set_enables(16'h000F);

    // rejected appends
    push_append(5, 100, 1);
    push_append(0, 0, 0);
    push_append(1, 5000, 1);
    push_append(15, 16, 0);
    push_append(2, 4096, 1);
    push_append(num_queues, 20, 1);
    wait_appends_sent();
    reg_expect(REG_REJECT_COUNT, 32'd5);
    reg_write(REG_REJECT_COUNT, 32'hA5A5_0000);
    reg_expect(REG_REJECT_COUNT, 32'h0);
    reject_count = 0;
    enable_race(3);

    // guard, commits and retained lines
    wait_guard();
    final_batches(16'h000F);
    wait_committed(10000);
    cycles(200);
    check_queue_registers();
    reg_expect(REG_LINK_STATUS, 32'h0000_0001, 32'hFFFF_00FF);
  endtask

  // sequence wrap-around, a full retain ring and a full flush table
  task automatic test_wrap();
    longint stalled;
    int wrap_flushes;
    logic [31:0] value;
    completion_delay = 300;
    completion_jitter = 50;
    gap_percent = 5;
    for (int q = 0; q < 3; q++) begin
      setup_queue(q, 32'hFFFF_FFFC + q, 3, 0);
      reg_write(queue_reg(q, QREG_NEXT_SEQ), 32'hFFFF_FFF0 + 3 * q);
      set_next_seq(q, 32'hFFFF_FFF0 + 3 * q);
      reg_write(queue_reg(q, QREG_NEXT_LINE_SEQ), 32'hFFFF_FFFA - q);
      set_next_line_seq(q, 32'hFFFF_FFFA - q);
      reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), 32'hFFFF_FFEF + 3 * q);
    end
    set_enables(16'h0007);
    wait_guard();
    for (int i = 0; i < 60; i++)
      push_append($urandom % 3, 50 + $urandom % 650, ($urandom % 100) < 30);
    wait_appends_sent();
    final_batches(16'h0007);
    wait_committed(10000);
    check_queue_registers();

    // completions held: the flush table and then the retain ring fill
    hold_completions = 1;
    u_partner.flushes_in_hold = 0;
    for (int i = 0; i < 80; i++)
      push_append(i % 3, 64, 1);
    for (int i = 0; i < 12; i++)
      push_append(0, 4096, 0);
    stalled = 0;
    while (stalled < 1500) begin
      longint beats_before;
      beats_before = beats_accepted;
      @(posedge core_clk);
      stalled = (beats_accepted == beats_before) ? stalled + 1 : 0;
    end
    if (u_partner.flushes_in_hold != FLUSH_TABLE_ENTRIES)
      report_error($sformatf("%0d flushes sent with completions held, expected %0d", u_partner.flushes_in_hold,
                             FLUSH_TABLE_ENTRIES));
    reg_read(REG_LINK_STATUS, value);
    if (value[23:16] != RETAIN_LINES)
      report_error($sformatf("LINK_STATUS shows %0d retained lines with completions held, expected %0d",
                             value[23:16], RETAIN_LINES));
    if (append_queue.size() == 0 && !append_busy)
      report_error("retain ring never filled");
    hold_completions = 0;
    wait_appends_sent();
    final_batches(16'h0007);
    wait_committed(20000);
    check_queue_registers();

    // flush serials wrap: short batches, reordered completions and copies that return
    // long after their table entry has been reused
    completion_delay = 150;
    completion_jitter = 120;
    duplicate_percent = 10;
    duplicate_delay = 3000;
    wrap_flushes = flushes_seen;
    for (int i = 0; i < 4300; i++)
      push_append(i % 3, 1 + $urandom % 64, 1);
    wait_appends_sent(400000);
    wait_committed(20000);
    if (flushes_seen - wrap_flushes < 4096)
      report_error($sformatf("only %0d flushes in the serial wrap phase", flushes_seen - wrap_flushes));
    check_queue_registers();
  endtask

  // idle timeout close, disable close, and idle close racing an append
  task automatic test_idle();
    realtime sent;
    completion_delay = 300;
    setup_queue(0, $urandom, 10, 40);
    setup_queue(1, $urandom, 10, 0);
    setup_queue(2, $urandom, 10, 25);
    setup_queue(3, $urandom, 10, 0);
    set_enables(16'h000F);

    // idle timeout
    push_append(0, 100, 0);
    wait_appends_sent();
    sent = $realtime;
    wait_sent(0, 40 + 4 * num_queues + 200);
    if (unsent_bytes(0) == 0 && frames_seen > 0 && (last_line_time - sent) < 40 * core_period)
      report_error($sformatf("idle line of queue 0 closed %0.1f cycles after its append, timeout 40",
                             (last_line_time - sent) / core_period));

    // no timeout: the line stays open until the queue is disabled
    push_append(1, 100, 0);
    wait_appends_sent();
    cycles(300);
    if (unsent_bytes(1) != 132)
      report_error($sformatf("queue 1 with no timeout sent its open line (%0d bytes left)", unsent_bytes(1)));
    set_enables(16'h000D);
    wait_sent(1, 400);

    // idle close in the cycle of an append, swept over the timeout
    for (int gap = 10; gap < 45; gap++) begin
      push_append(2, 1 + $urandom % 60, 0);
      wait_appends_sent();
      cycles(gap);
    end
    for (int i = 0; i < 40; i++) begin
      push_append(2, 1 + $urandom % 40, 0);
      push_append(0, 1 + $urandom % 40, 0);
      wait_appends_sent();
      cycles(20 + $urandom % 30);
    end
    wait_sent(2, 400);
    wait_sent(0, 400);

    set_enables(16'h000F);
    final_batches(16'h000F);
    wait_committed(10000);
    check_queue_registers();
  endtask


  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("workload_kib=%d", workload_kib));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($urandom(seed));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    rx_period[0] = core_period * 0.937 / 0.941;
    rx_period[1] = core_period * 0.946 / 0.941;
    rx_phase[0] = 0.05 + ($urandom % 900) / 1000.0;
    rx_phase[1] = 0.05 + ($urandom % 900) / 1000.0;
    lane_choice = 2;
    if (test_name == "workload")
      watchdog_ns = 400000.0;

    start_up();
    case (test_name)
      "workload":      test_workload();
      "random":        test_random();
      "all_queues":    test_all_queues();
      "short_batches": test_short_batches();
      "retrain":       test_retrain();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "reset_min":     test_reset_min();
      "registers":     test_registers();
      "wrap":          test_wrap();
      "idle":          test_idle();
      default:         report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
