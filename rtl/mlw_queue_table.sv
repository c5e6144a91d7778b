module mlw_queue_table #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_QUEUES-1:0] queue_enable,
  input  logic [NUM_QUEUES-1:0] line_open,
  input  logic                  touch_valid,
  input  logic [3:0]            touch_queue,
  output logic                  close_valid,
  input  logic                  close_ready,
  output logic [3:0]            close_queue,
  input  logic                  desc_read,
  input  logic [3:0]            desc_read_queue,
  output logic [31:0]           desc_ring_base,
  output logic [4:0]            desc_ring_log2,
  input  logic                  desc_access,
  input  logic                  desc_access_write,
  input  logic [3:0]            desc_access_queue,
  input  logic                  desc_access_word,
  input  logic [31:0]           desc_access_wdata,
  output logic                  desc_access_done,
  output logic [31:0]           desc_access_rdata
);

  // arbitration: framer, then register access, then scanner
  logic       access_grant;
  logic       access_busy;
  logic       scan_grant;
  logic [3:0] scan_queue;

  assign access_grant = desc_access && !desc_read && !access_busy;
  assign scan_grant = !desc_read && !access_grant;

  // descriptor banks
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [4:0]       bank_addr;
  logic [1:0][45:0] bank_wdata;
  logic [1:0][45:0] bank_rdata;

  assign bank_ce[0] = desc_read || (access_grant && !desc_access_word);
  assign bank_ce[1] = desc_read || (access_grant && desc_access_word) || scan_grant;
  assign bank_we[0] = access_grant && desc_access_write && !desc_access_word;
  assign bank_we[1] = access_grant && desc_access_write && desc_access_word;
  assign bank_wdata[0] = {14'd0, desc_access_wdata};
  assign bank_wdata[1] = {25'd0, desc_access_wdata[20:0]};

  always_comb begin
    if (desc_read) begin
      bank_addr = {1'b0, desc_read_queue};
    end else if (access_grant) begin
      bank_addr = {1'b0, desc_access_queue};
    end else begin
      bank_addr = {1'b0, scan_queue};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_desc
    mlw_ram_32x46 u_desc_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  // read data register, loaded the cycle after each read
  logic        base_load;
  logic        config_load;
  logic [31:0] base_data;
  logic [20:0] config_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_load <= 1'b0;
      config_load <= 1'b0;
    end else begin
      base_load <= bank_ce[0] && !bank_we[0];
      config_load <= bank_ce[1] && !bank_we[1];
    end
  end

  always_ff @(posedge clk) begin
    if (base_load) begin
      base_data <= bank_rdata[0][31:0];
    end
    if (config_load) begin
      config_data <= bank_rdata[1][20:0];
    end
  end

  assign desc_ring_base = base_data;
  assign desc_ring_log2 = config_data[20:16];

  // register access, answered two cycles after its grant
  logic access_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_stage <= 1'b0;
      desc_access_done <= 1'b0;
    end else begin
      access_stage <= access_grant;
      desc_access_done <= access_stage;
    end
  end

  assign access_busy = access_stage || desc_access_done;
  assign desc_access_rdata = desc_access_word ? {11'd0, config_data} : base_data;

  // idle counters
  logic [NUM_QUEUES-1:0][15:0] idle_count;
  logic                        close_taken;

  assign close_taken = close_valid && close_ready;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : gen_idle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        idle_count[q] <= '0;
      end else if ((touch_valid && touch_queue == 4'(q)) || (close_taken && close_queue == 4'(q))) begin
        idle_count[q] <= '0;
      end else if (idle_count[q] != '1) begin
        idle_count[q] <= idle_count[q] + 16'd1;
      end
    end
  end

  // round-robin scan of the idle timeouts
  logic       scan_stage1;
  logic       scan_stage2;
  logic [3:0] scan_queue_stage1;
  logic [3:0] scan_queue_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_queue <= '0;
      scan_stage1 <= 1'b0;
      scan_stage2 <= 1'b0;
    end else begin
      if (scan_grant) begin
        scan_queue <= (scan_queue == 4'(NUM_QUEUES - 1)) ? 4'd0 : scan_queue + 4'd1;
      end
      scan_stage1 <= scan_grant;
      scan_stage2 <= scan_stage1;
    end
  end

  always_ff @(posedge clk) begin
    scan_queue_stage1 <= scan_queue;
    scan_queue_stage2 <= scan_queue_stage1;
  end

  // close decision on the timeout read two cycles before
  logic [15:0] scan_timeout;
  logic        scan_expired;
  logic        close_due;
  logic [15:0] enable_wide;
  logic [15:0] open_wide;

  assign enable_wide = 16'(queue_enable);
  assign open_wide = 16'(line_open);

  assign scan_timeout = config_data[15:0];
  assign scan_expired = (scan_timeout != 16'd0) && (idle_count[scan_queue_stage2] >= scan_timeout);
  assign close_due = scan_stage2 && open_wide[scan_queue_stage2] && (!enable_wide[scan_queue_stage2] || scan_expired);

  // a decision made while a request is held is dropped and taken again on the next round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else if (close_valid) begin
      close_valid <= !close_ready;
    end else begin
      close_valid <= close_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!close_valid && close_due) begin
      close_queue <= scan_queue_stage2;
    end
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({desc_read, access_grant && !desc_access_word}));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({desc_read, access_grant && desc_access_word, scan_grant}));
  assert property (@(posedge clk) disable iff (!rst_n)
    desc_read |-> bank_ce == 2'b11 && bank_we == 2'b00 && bank_addr == {1'b0, desc_read_queue});
  assert property (@(posedge clk) disable iff (!rst_n) desc_read |=> base_load && config_load);
  assert property (@(posedge clk) disable iff (!rst_n) desc_read |-> desc_read_queue < 4'(NUM_QUEUES));
  assert property (@(posedge clk) disable iff (!rst_n) close_valid && !close_ready |=> close_valid && $stable(close_queue));

endmodule
