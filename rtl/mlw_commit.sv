module mlw_commit #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        link_up,
  input  logic [1:0]                  completion_valid,
  output logic [1:0]                  completion_ready,
  input  logic [1:0][19:0]            completion_data,
  input  logic                        drain_valid,
  input  logic [7:0]                  drain_pos,
  input  logic [3:0]                  drain_queue,
  input  logic                        drain_batch_end,
  input  logic [31:0]                 drain_batch_seq,
  output logic [7:0]                  retain_head,
  input  logic                        flush_request,
  input  logic [7:0]                  flush_pointer,
  input  logic                        flush_after_batch,
  input  logic [3:0]                  flush_queue,
  input  logic [31:0]                 flush_batch_seq,
  output logic                        flush_allowed,
  output logic                        flush_table_full,
  output logic [11:0]                 flush_tag,
  output logic [7:0]                  epoch,
  output logic                        guard_active,
  input  logic                        seq_write,
  input  logic [3:0]                  seq_write_queue,
  input  logic [31:0]                 seq_write_value,
  output logic [NUM_QUEUES-1:0][31:0] committed_seq,
  output logic                        wc_commit_valid,
  output logic [3:0]                  wc_commit_queue,
  output logic [31:0]                 wc_commit_seq
);

  typedef struct packed {
    logic [2:0]  spare;
    logic [7:0]  epoch;
    logic [31:0] batch_seq;
    logic [3:0]  batch_queue;
    logic        has_batch;
    logic [7:0]  pointer;
  } flush_entry_t;

  // b is later than a when (b - a) mod 2^32 lies in [1, 2^31), bit 31 of b - a
  // is taken from a 31-bit compare
  function automatic logic is_later(input logic [31:0] b, input logic [31:0] a);
    return (b != a) && !(b[31] ^ a[31] ^ (b[30:0] < a[30:0]));
  endfunction

  // b is newer than a within a window of 64 serials
  function automatic logic is_newer(input logic [11:0] b, input logic [11:0] a);
    logic [11:0] distance;
    distance = b - a;
    return (distance != 12'd0) && !distance[11];
  endfunction

  logic [11:0] flush_head;
  logic [11:0] flush_tail;
  logic [11:0] outstanding;
  logic        link_up_previous;
  logic        link_fall;
  logic [12:0] guard_count;
  logic        guard_done;

  logic [NUM_QUEUES-1:0]       record_valid;
  logic [NUM_QUEUES-1:0][31:0] record_seq;
  logic [NUM_QUEUES-1:0][7:0]  record_pos;

  // link state, guard and flush serials
  assign link_fall        = link_up_previous & ~link_up;
  assign guard_done       = guard_count[12];
  assign guard_active     = ~guard_done;
  assign outstanding      = flush_tail - flush_head;
  assign flush_allowed    = link_up & guard_done;
  assign flush_table_full = outstanding == 12'd64;
  assign flush_tag        = flush_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up_previous <= 1'b0;
    else
      link_up_previous <= link_up;
  end

  // the guard counts link-up cycles only and starts over if the link falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      guard_count <= 13'd0;
    else if (!guard_done)
      guard_count <= link_up ? guard_count + 13'd1 : 13'd0;
  end

  // flush allocation
  logic         allocate;
  logic         write_pending;
  logic [5:0]   write_address;
  logic [7:0]   write_pointer;
  logic         write_has_batch;
  logic [3:0]   write_queue;
  logic [31:0]  write_seq;
  logic [7:0]   write_epoch;
  flush_entry_t table_wdata;

  assign allocate = flush_request & flush_allowed & ~flush_table_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_tail <= 12'd0;
    else if (allocate)
      flush_tail <= flush_tail + 12'd1;
  end

  // The entry is written in the cycle after its allocation and takes the single
  // table port, so a completion read waits in the pop stage for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      write_address   <= flush_tail[5:0];
      write_pointer   <= flush_pointer;
      write_has_batch <= flush_after_batch;
      write_queue     <= flush_queue;
      write_seq       <= flush_batch_seq;
      write_epoch     <= epoch;
    end
  end

  assign table_wdata.spare       = 3'd0;
  assign table_wdata.epoch       = write_epoch;
  assign table_wdata.batch_seq   = write_seq;
  assign table_wdata.batch_queue = write_queue;
  assign table_wdata.has_batch   = write_has_batch;
  assign table_wdata.pointer     = write_pointer;

  // pop stage, both lanes every cycle
  logic             pop_enable;
  logic [1:0]       pop_valid;
  logic [1:0][19:0] pop_data;

  assign completion_ready = {2{pop_enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_enable <= 1'b0;
      pop_valid  <= 2'b00;
    end else begin
      pop_enable <= 1'b1;
      pop_valid  <= completion_valid & completion_ready;
    end
  end

  always_ff @(posedge clk) begin
    pop_data <= completion_data;
  end

  // merge into the candidate
  logic        candidate_valid;
  logic [11:0] candidate_tag;
  logic        take;
  logic        reference_valid;
  logic [11:0] reference_tag;
  logic [1:0]  lane_keep;
  logic        lane_pick;
  logic        engine_own;
  logic [11:0] engine_tag;

  // A beat must be newer than the candidate, or than the completion in the
  // engine until flush_head has moved past it, because the window still holds
  // the superseded tags for those cycles.
  assign reference_valid = candidate_valid | engine_own;
  assign reference_tag   = candidate_valid ? candidate_tag : engine_tag;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_keep[l] = pop_valid[l] & link_up & guard_done & (pop_data[l][19:12] == epoch) &
                     (12'(pop_data[l][11:0] - flush_head) < outstanding) &
                     (~reference_valid | is_newer(pop_data[l][11:0], reference_tag));
    end
  end

  assign lane_pick = lane_keep[1] & (~lane_keep[0] | is_newer(pop_data[1][11:0], pop_data[0][11:0]));

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (!link_up)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= (candidate_valid & ~take) | |lane_keep;
  end

  always_ff @(posedge clk) begin
    if (|lane_keep)
      candidate_tag <= pop_data[lane_pick][11:0];
  end

  // accept engine: own entry, then the superseded entries [old flush_head, t)
  logic        walk_active;
  logic [11:0] walk_tag;
  logic        walk_read;
  logic        read_valid;
  logic        read_own;
  logic        data_valid;
  logic        data_own;
  logic        engine_idle;

  // A walk read ahead of the own update is safe, since a link fall clears every
  // stage and only the update stage changes state.
  assign engine_idle = ~walk_active & ~engine_own;
  assign take        = candidate_valid & engine_idle & ~write_pending & link_up;
  assign walk_read   = walk_active & ~write_pending & link_up;
  assign engine_own  = (read_valid & read_own) | (data_valid & data_own);

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_active <= 1'b0;
    else if (!link_up)
      walk_active <= 1'b0;
    else if (take)
      walk_active <= flush_head != candidate_tag;
    else if (walk_read)
      walk_active <= walk_tag + 12'd1 != engine_tag;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      engine_tag <= candidate_tag;
      walk_tag   <= flush_head;
    end else if (walk_read) begin
      walk_tag <= walk_tag + 12'd1;
    end
  end

  // table port, allocation writes first
  logic         table_ce;
  logic [5:0]   table_address;

  // the stored epoch and spare bits are not read back, a window hit is always of the current epoch
  /* verilator lint_off UNUSEDSIGNAL */
  flush_entry_t table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_ce = write_pending | take | walk_read;

  always_comb begin
    if (write_pending)
      table_address = write_address;
    else if (take)
      table_address = candidate_tag[5:0];
    else
      table_address = walk_tag[5:0];
  end

  for (genvar k = 0; k < 2; k++) begin : gen_flush
    mlw_ram_64x28 u_flush_bank (
      .clk   (clk),
      .ce    (table_ce),
      .we    (write_pending),
      .addr  (table_address),
      .wdata (table_wdata[28*k +: 28]),
      .rdata (table_rdata[28*k +: 28])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_own   <= 1'b0;
    end else begin
      read_valid <= (take | walk_read) & link_up;
      read_own   <= take;
    end
  end

  // table data register
  logic         entry_has_batch;
  logic [7:0]   entry_pointer;
  logic [3:0]   entry_queue;
  logic [31:0]  entry_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_own   <= 1'b0;
    end else begin
      data_valid <= read_valid & link_up;
      data_own   <= read_own;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_pointer   <= table_rdata.pointer;
      entry_has_batch <= table_rdata.has_batch;
      entry_queue     <= table_rdata.batch_queue;
      entry_seq       <= table_rdata.batch_seq;
    end
  end

  // update stage
  logic       accept;
  logic       walk_commit;
  logic [7:0] advance;

  assign accept      = data_valid & data_own & link_up;
  assign walk_commit = data_valid & ~data_own & link_up;
  assign advance     = entry_pointer - retain_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_head <= 12'd0;
      epoch      <= 8'd0;
    end else if (link_fall) begin
      flush_head <= flush_tail;
      epoch      <= epoch + 8'd1;
    end else if (accept) begin
      flush_head <= engine_tag + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      retain_head <= 8'd0;
    else if (accept)
      retain_head <= entry_pointer;
  end

  // entry commit and pending-record sweep
  logic                  entry_later;
  logic [31:0]           entry_committed;
  logic [NUM_QUEUES-1:0] entry_queue_hit;
  logic [NUM_QUEUES-1:0] record_later;
  logic [NUM_QUEUES-1:0] sweep_hit;
  logic [NUM_QUEUES-1:0] take_entry;
  logic [NUM_QUEUES-1:0] take_record;
  logic [NUM_QUEUES-1:0] seq_write_hit;
  logic [NUM_QUEUES-1:0] drain_hit;
  logic [NUM_QUEUES-1:0] changed;
  logic                  entry_commit;
  logic [31:0]           seq_write_committed;

  assign entry_commit        = accept | walk_commit;

  assign entry_later         = is_later(entry_seq, entry_committed);
  assign seq_write_committed = seq_write_value - 32'd1;

  // A record swept in the entry's own queue is the record that the entry copied,
  // because any later drain lies at or beyond the flush pointer. Both then carry
  // the same sequence, so the record needs no compare against the entry.
  always_comb begin
    entry_committed = 32'd0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      entry_queue_hit[q] = entry_queue == 4'(q);
      entry_committed    = entry_committed | (entry_queue_hit[q] ? committed_seq[q] : 32'd0);
      record_later[q]    = is_later(record_seq[q], committed_seq[q]);
      sweep_hit[q]       = accept & record_valid[q] & (8'(record_pos[q] - retain_head) < advance);
      take_entry[q]      = entry_commit & entry_has_batch & entry_queue_hit[q] & entry_later;
      take_record[q]     = sweep_hit[q] & record_later[q];
      seq_write_hit[q]   = seq_write & (seq_write_queue == 4'(q));
      drain_hit[q]       = drain_valid & drain_batch_end & (drain_queue == 4'(q));
      changed[q]         = (take_entry[q] | take_record[q]) & ~seq_write_hit[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n)
        committed_seq[q] <= 32'hFFFF_FFFF;
      else if (seq_write_hit[q])
        committed_seq[q] <= seq_write_committed;
      else if (take_record[q])
        committed_seq[q] <= record_seq[q];
      else if (take_entry[q])
        committed_seq[q] <= entry_seq;
    end
  end

  // pending records, a drain overwrites a record swept in the same cycle
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n)
        record_valid[q] <= 1'b0;
      else if (drain_hit[q])
        record_valid[q] <= 1'b1;
      else if (sweep_hit[q])
        record_valid[q] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (drain_hit[q]) begin
        record_seq[q] <= drain_batch_seq;
        record_pos[q] <= drain_pos;
      end
    end
  end

  // reports, the entry queue first, then the rest of the completion round robin, then the walk
  logic [NUM_QUEUES-1:0]       owed;
  logic [NUM_QUEUES-1:0]       walk_owed;
  logic [NUM_QUEUES-1:0]       class_request;
  logic [NUM_QUEUES-1:1]       round_mask;
  logic [NUM_QUEUES-1:1]       round_above;
  logic                        round_seen;
  logic [NUM_QUEUES-1:0]       round_request;
  logic [NUM_QUEUES-1:0]       round_pick;
  logic [NUM_QUEUES-1:0]       priority_pick;
  logic [NUM_QUEUES-1:0]       report_pick;
  logic                        priority_valid;
  logic [3:0]                  priority_queue;
  logic [3:0]                  round_queue;
  logic [31:0]                 report_seq;

  // queues above the last one reported go first
  assign class_request = |owed ? owed : walk_owed;
  assign round_request = |(class_request & {round_mask, 1'b0}) ? class_request & {round_mask, 1'b0} : class_request;
  assign round_pick    = round_request & (~round_request + 1'b1);

  always_comb begin
    round_seen = 1'b0;
    for (int q = 1; q < NUM_QUEUES; q++) begin
      round_seen     = round_seen | round_pick[q-1];
      round_above[q] = round_seen;
    end
  end

  always_comb begin
    round_queue = 4'd0;
    report_seq  = 32'd0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      priority_pick[q] = priority_queue == 4'(q);
      report_pick[q]   = priority_valid ? priority_pick[q] : round_pick[q];
      round_queue      = round_queue | (round_pick[q] ? 4'(q) : 4'd0);
      report_seq       = report_seq | (report_pick[q] ? committed_seq[q] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed           <= '0;
      walk_owed      <= '0;
      round_mask     <= '0;
      priority_valid <= 1'b0;
    end else begin
      owed           <= (owed & ~report_pick & ~seq_write_hit) | (changed & {NUM_QUEUES{accept}});
      walk_owed      <= (walk_owed & ~report_pick & ~seq_write_hit) | (changed & {NUM_QUEUES{walk_commit}});
      priority_valid <= accept & entry_has_batch & |(changed & entry_queue_hit);
      if (!priority_valid && |class_request)
        round_mask <= round_above;
    end
  end

  always_ff @(posedge clk) begin
    priority_queue <= entry_queue;
  end

  // a sequence write withdraws a report picked in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      wc_commit_valid <= 1'b0;
    else
      wc_commit_valid <= (priority_valid | |class_request) & ~|(report_pick & seq_write_hit);
  end

  always_ff @(posedge clk) begin
    wc_commit_queue <= priority_valid ? priority_queue : round_queue;
    wc_commit_seq   <= report_seq;
  end

  // table and ring invariants
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 12'd64);
  assert property (@(posedge clk) disable iff (!rst_n) !(flush_request && flush_table_full));
  assert property (@(posedge clk) disable iff (!rst_n) !accept || advance <= 8'd128);

  // candidate and engine invariants
  assert property (@(posedge clk) disable iff (!rst_n) !take || 12'(candidate_tag - flush_head) < outstanding);
  assert property (@(posedge clk) disable iff (!rst_n) !accept || 12'(engine_tag - flush_head) < outstanding);
  assert property (@(posedge clk) disable iff (!rst_n) !walk_read || 12'(walk_tag - flush_head) < 12'(engine_tag - flush_head));

endmodule
