module mlw_framer #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        link_up,

  input  logic                        line_valid,
  output logic                        line_ready,
  input  logic [3:0]                  line_slot,
  input  logic [3:0]                  line_queue,
  // only the low byte is kept, the rest is rebuilt from next_line_seq at send
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 line_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                  line_fill,
  input  logic                        line_batch_end,
  input  logic [31:0]                 line_batch_seq,
  output logic                        slot_free_valid,
  output logic [3:0]                  slot_free,

  output logic [3:0]                  pack_ren,
  output logic [3:0][6:0]             pack_raddr,
  input  logic [3:0][63:0]            pack_rdata,

  output logic                        drain_valid,
  output logic [7:0]                  drain_pos,
  output logic [3:0]                  drain_queue,
  output logic                        drain_batch_end,
  output logic [31:0]                 drain_batch_seq,
  input  logic [7:0]                  retain_head,
  output logic [7:0]                  retain_tail,

  output logic                        desc_read,
  output logic [3:0]                  desc_read_queue,
  input  logic [31:0]                 desc_ring_base,
  input  logic [4:0]                  desc_ring_log2,
  input  logic [NUM_QUEUES-1:0][31:0] next_line_seq,

  input  logic                        flush_allowed,
  input  logic                        flush_table_full,
  output logic                        flush_request,
  output logic [7:0]                  flush_pointer,
  output logic                        flush_after_batch,
  output logic [3:0]                  flush_queue,
  output logic [31:0]                 flush_batch_seq,
  input  logic [11:0]                 flush_tag,
  input  logic [7:0]                  epoch,
  output logic                        replaying,

  output logic                        beat_valid,
  output logic [159:0]                beat_data
);

  typedef struct packed {
    logic       batch_end;
    logic [7:0] fill_last;
    logic [7:0] seq_low;
    logic [3:0] queue_id;
  } line_tag_t;

  typedef struct packed {
    logic [7:0]  position;
    logic [3:0]  queue_id;
    logic [31:0] seq;
  } batch_entry_t;

  // Three pairs ride over a conflict because a read may take the entry that a pop frees in the
  // same cycle, and drain writes come as 8 consecutive rows, so two reads two cycles apart never
  // both meet a write.
  localparam int GEAR_DEPTH = 3;

  // link state
  logic link_previous;
  logic link_rise;
  logic link_running;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_previous <= 1'b0;
    else
      link_previous <= link_up;
  end

  assign link_rise    = link_up & ~link_previous;
  assign link_running = link_up & link_previous;

  // drain acceptance
  logic [7:0] drain_position;
  logic       ring_room;
  logic       batch_room;
  logic       drain_busy;
  logic [2:0] drain_row;
  logic [3:0] drain_slot;
  logic [6:0] drain_index;
  logic [7:0] drain_fill_last;
  logic [7:0] line_fill_last;
  logic       line_accept;

  assign ring_room      = (drain_position - retain_head) < 8'd128;
  assign line_ready     = ring_room & batch_room & (~drain_busy | (drain_row == 3'd7));
  assign line_accept    = line_valid & line_ready;
  assign line_fill_last = 8'(line_fill - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy     <= 1'b0;
      drain_row      <= 3'd0;
      drain_position <= 8'd0;
    end else if (line_accept) begin
      drain_busy     <= 1'b1;
      drain_row      <= 3'd0;
      drain_position <= drain_position + 8'd1;
    end else if (drain_busy) begin
      drain_busy <= drain_row != 3'd7;
      drain_row  <= drain_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_accept) begin
      drain_slot      <= line_slot;
      drain_index     <= drain_position[6:0];
      drain_fill_last <= line_fill_last;
    end
  end

  // drain notice, sent at acceptance because no flush can point past a line still draining
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= line_accept;
  end

  always_ff @(posedge clk) begin
    if (line_accept) begin
      drain_pos       <= drain_position;
      drain_queue     <= line_queue;
      drain_batch_end <= line_batch_end;
      drain_batch_seq <= line_batch_seq;
    end
  end

  // slot release after the last row read
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_free_valid <= 1'b0;
    else
      slot_free_valid <= drain_busy & (drain_row == 3'd7);
  end

  always_ff @(posedge clk) begin
    slot_free <= drain_slot;
  end

  // pack bank row read
  for (genvar bank = 0; bank < 4; bank++) begin : gen_pack_read
    assign pack_ren[bank]   = drain_busy;
    assign pack_raddr[bank] = {drain_slot, drain_row};
  end

  logic       write_valid;
  logic [2:0] write_row;
  logic [6:0] write_index;
  logic [7:0] write_fill_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= drain_busy;
  end

  always_ff @(posedge clk) begin
    write_row       <= drain_row;
    write_index     <= drain_index;
    write_fill_last <= drain_fill_last;
  end

  // padding straight from the pack banks into the retain banks
  logic [31:0]  column_keep;
  logic [31:0]  row_keep;
  logic [255:0] row_data;
  logic [255:0] row_masked;

  assign column_keep = ~(32'hFFFF_FFFE << write_fill_last[4:0]);
  assign row_data    = pack_rdata;

  for (genvar index = 0; index < 32; index++) begin : gen_row_mask
    assign row_keep[index]          = (write_row < write_fill_last[7:5])
                                    | ((write_row == write_fill_last[7:5]) & column_keep[index]);
    assign row_masked[8*index +: 8] = row_data[8*index +: 8] & {8{row_keep[index]}};
  end

  // tail moves once the last row is written
  always_ff @(posedge clk) begin
    if (!rst_n)
      retain_tail <= 8'd0;
    else if (write_valid && write_row == 3'd7)
      retain_tail <= retain_tail + 8'd1;
  end

  // tag array
  line_tag_t tag_entry [128];

  always_ff @(posedge clk) begin
    if (line_accept) begin
      tag_entry[drain_position[6:0]].batch_end <= line_batch_end;
      tag_entry[drain_position[6:0]].fill_last <= line_fill_last;
      tag_entry[drain_position[6:0]].seq_low   <= line_seq[7:0];
      tag_entry[drain_position[6:0]].queue_id  <= line_queue;
    end
  end

  // batch-end fifo, oldest unsent batch end at the read index
  batch_entry_t batch_entry [16];
  batch_entry_t batch_head;
  logic [3:0]   batch_write;
  logic [3:0]   batch_read;
  logic [4:0]   batch_count;
  logic         batch_push;
  logic         batch_pop;

  assign batch_room = ~line_batch_end | ~batch_count[4];
  assign batch_push = line_accept & line_batch_end;
  assign batch_head = batch_entry[batch_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_write <= 4'd0;
      batch_read  <= 4'd0;
      batch_count <= 5'd0;
    end else begin
      if (batch_push)
        batch_write <= batch_write + 4'd1;
      if (batch_pop)
        batch_read <= batch_read + 4'd1;
      batch_count <= batch_count + 5'(batch_push) - 5'(batch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (batch_push)
      batch_entry[batch_write] <= '{position: drain_position, queue_id: line_queue, seq: line_batch_seq};
  end

  // header fetch: tag read in two mux stages, then the descriptor and the line sequence
  logic [7:0]  header_position;
  logic [4:0]  fetch_stage;
  logic        header_ready;
  logic        fetch_start;
  logic        header_take;
  line_tag_t   tag_group [8];
  logic [2:0]  tag_group_select;
  line_tag_t   header_tag;
  logic [31:0] queue_next_select;
  logic [31:0] queue_next;
  logic [7:0]  seq_distance;
  logic [31:0] header_seq;
  logic [31:0] ring_base;
  logic [4:0]  ring_log2;
  logic [31:0] ring_mask;
  logic [31:0] partner_address;

  assign fetch_start = link_running & ~(|fetch_stage) & ~header_ready & (header_position != retain_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stage  <= 5'd0;
      header_ready <= 1'b0;
    end else if (!link_running) begin
      fetch_stage  <= 5'd0;
      header_ready <= 1'b0;
    end else begin
      fetch_stage  <= {fetch_stage[3:0], fetch_start};
      header_ready <= (header_ready & ~header_take) | fetch_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_position <= 8'd0;
    else if (link_rise)
      header_position <= retain_head;
    else if (fetch_start)
      header_position <= header_position + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      for (int group = 0; group < 8; group++)
        tag_group[group] <= tag_entry[{3'(group), header_position[3:0]}];
      tag_group_select <= header_position[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[0])
      header_tag <= tag_group[tag_group_select];
  end

  assign desc_read       = link_running & fetch_stage[1];
  assign desc_read_queue = header_tag.queue_id;

  // full line sequence from the queue's next line sequence
  always_comb begin
    queue_next_select = 32'd0;
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      queue_next_select |= next_line_seq[queue] & {32{header_tag.queue_id == 4'(queue)}};
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[1]) begin
      queue_next   <= queue_next_select;
      seq_distance <= queue_next_select[7:0] - header_tag.seq_low;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[2])
      header_seq <= queue_next - 32'(seq_distance);
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[3]) begin
      ring_base <= desc_ring_base;
      ring_log2 <= desc_ring_log2;
    end
  end

  assign ring_mask = ~(32'hFFFF_FFFF << ring_log2);

  always_ff @(posedge clk) begin
    if (fetch_stage[4])
      partner_address <= ring_base + (header_seq & ring_mask);
  end

  // retain ring: drain writes win, the tx read waits a cycle
  logic [7:0]        read_position;
  logic [2:0]        read_pair;
  logic              pair_issue;
  logic              pair_conflict;
  logic [2:0]        pair_pending;
  logic [7:0]        bank_write;
  logic [7:0]        bank_read;
  logic [7:0][127:0] bank_rdata;

  assign pair_conflict = write_valid & (write_row[1:0] == read_pair[1:0]);

  assign pair_issue = link_running & (read_position != retain_tail) & (pair_pending < 3'(GEAR_DEPTH)) & ~pair_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_position <= 8'd0;
      read_pair     <= 3'd0;
    end else if (link_rise) begin
      read_position <= retain_head;
      read_pair     <= 3'd0;
    end else if (pair_issue) begin
      read_pair <= read_pair + 3'd1;
      if (read_pair == 3'd7)
        read_position <= read_position + 8'd1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_retain
    assign bank_write[bank] = write_valid & (write_row[1:0] == 2'(bank / 2));
    assign bank_read[bank]  = pair_issue & (read_pair[1:0] == 2'(bank / 2));

    mlw_ram_256x128 u_retain_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_write[bank] | bank_read[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_write[bank] ? {write_index, write_row[2]} : {read_position[6:0], read_pair[2]}),
      .wdata   ((bank % 2 == 0) ? row_masked[127:0] : row_masked[255:128]),
      .rdata   (bank_rdata[bank])
    );
  end

  // even and odd 4:1 muxes straight into the gearbox
  logic         issued_valid;
  logic [1:0]   issued_class;
  logic [255:0] pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_valid <= 1'b0;
    else
      issued_valid <= pair_issue;
  end

  always_ff @(posedge clk) begin
    if (pair_issue)
      issued_class <= read_pair[1:0];
  end

  assign pair_data = {bank_rdata[{issued_class, 1'b1}], bank_rdata[{issued_class, 1'b0}]};

  // gearbox store, oldest pair in entry 0
  logic [255:0] gear_word [GEAR_DEPTH];
  logic [2:0]   gear_count;
  logic [2:0]   gear_write;
  logic         gear_pop;
  logic         gear_push;

  assign gear_push    = link_running & issued_valid;
  assign pair_pending = gear_count + 3'(issued_valid) - 3'(gear_pop);
  assign gear_write   = gear_count - 3'(gear_pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      gear_count <= 3'd0;
    else if (!link_running)
      gear_count <= 3'd0;
    else
      gear_count <= gear_count + 3'(gear_push) - 3'(gear_pop);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < GEAR_DEPTH; entry++) begin
      if (gear_push && gear_write == 3'(entry))
        gear_word[entry] <= pair_data;
      else if (gear_pop && entry < GEAR_DEPTH - 1)
        gear_word[entry] <= gear_word[entry + 1];
    end
  end

  // frame and flush sequencing
  logic       frame_active;
  logic [3:0] data_beat;
  logic [2:0] beat_offset;
  logic       frame_start;
  logic       frame_last;
  logic       line_sent;
  logic       batch_sent;
  logic       replay_active;
  logic       replay_done;
  logic [7:0] replay_end;
  logic [7:0] send_position;
  logic       flush_due;
  logic       flush_send;
  logic       flush_wait;
  logic [1:0] lines_since_flush;

  assign replay_done = replay_active & (send_position == replay_end);
  assign flush_send  = flush_due & flush_allowed & ~flush_table_full;
  assign flush_wait  = flush_due & flush_allowed & flush_table_full;

  assign flush_request = link_running & ~frame_active & ~replay_done & flush_send;
  assign frame_start   = link_running & ~frame_active & ~replay_done & ~flush_send & ~flush_wait
                       & header_ready & (gear_count >= 3'd2);
  assign header_take   = frame_start;
  assign frame_last    = frame_active & (data_beat == 4'd12);
  assign line_sent     = link_running & frame_last;
  assign gear_pop      = link_running & frame_active & (beat_offset >= 3'd3);

  // a cut frame pops nothing, so its batch end comes up again when the line is sent again
  assign batch_sent = line_sent & (batch_count != 5'd0) & (batch_head.position == send_position);
  assign batch_pop  = batch_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      data_beat    <= 4'd0;
      beat_offset  <= 3'd0;
    end else if (!link_running || frame_last) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      data_beat    <= 4'd0;
      beat_offset  <= 3'd0;
    end else if (frame_active) begin
      data_beat   <= data_beat + 4'd1;
      beat_offset <= beat_offset + 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_position <= 8'd0;
      replay_end    <= 8'd0;
      replay_active <= 1'b0;
    end else if (!link_up) begin
      replay_active <= 1'b0;
    end else if (link_rise) begin
      send_position <= retain_head;
      replay_end    <= retain_tail;
      replay_active <= 1'b1;
    end else begin
      if (line_sent)
        send_position <= send_position + 8'd1;
      if (replay_done)
        replay_active <= 1'b0;
    end
  end

  assign replaying = replay_active;

  // flush owed after a batch end, every fourth line and the replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_due         <= 1'b0;
      flush_after_batch <= 1'b0;
      lines_since_flush <= 2'd0;
    end else if (!link_up) begin
      flush_due         <= 1'b0;
      flush_after_batch <= 1'b0;
      lines_since_flush <= 2'd0;
    end else if (replay_done) begin
      flush_due         <= 1'b1;
      flush_after_batch <= 1'b0;
      lines_since_flush <= 2'd0;
    end else if (flush_request) begin
      flush_due         <= 1'b0;
      flush_after_batch <= 1'b0;
      lines_since_flush <= 2'd0;
    end else if (line_sent && !replay_active) begin
      lines_since_flush <= lines_since_flush + 2'd1;
      if (batch_sent || lines_since_flush == 2'd3)
        flush_due <= 1'b1;
      if (batch_sent)
        flush_after_batch <= 1'b1;
    end
  end

  // an owed flush keeps the latest batch end sent
  always_ff @(posedge clk) begin
    if (batch_sent && !replay_active) begin
      flush_queue     <= batch_head.queue_id;
      flush_batch_seq <= batch_head.seq;
    end
  end

  assign flush_pointer = send_position;

  // beat assembly
  logic [511:0] gear_window;
  logic [159:0] data_payload;
  logic [159:0] header_payload;
  logic [159:0] flush_payload;

  assign gear_window  = {gear_word[1], gear_word[0]};
  assign data_payload = {(data_beat == 4'd12) ? 32'd0 : gear_window[32*beat_offset + 128 +: 32],
                         gear_window[32*beat_offset +: 128]};

  assign header_payload = {64'd0, partner_address, header_seq, epoch, 6'd0, replay_active,
                           header_tag.batch_end, header_tag.fill_last, header_tag.queue_id, 4'h1};

  assign flush_payload = {128'd0, epoch, 8'd0, flush_tag, 4'h2};

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= link_running & (frame_active | frame_start | flush_request);
  end

  always_ff @(posedge clk) begin
    if (link_running && frame_active)
      beat_data <= data_payload;
    else if (frame_start)
      beat_data <= header_payload;
    else if (flush_request)
      beat_data <= flush_payload;
    else
      beat_data <= 160'd0;
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !line_valid || ((line_queue < 4'(NUM_QUEUES)) && (line_fill != 9'd0) && (line_fill <= 9'd256)));

  assert property (@(posedge clk) disable iff (!rst_n)
    (8'(retain_tail - retain_head) <= 8'd128));

  assert property (@(posedge clk) disable iff (!rst_n)
    (bank_write & bank_read) == 8'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    gear_count <= 3'(GEAR_DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    !batch_push || !batch_count[4]);

  // a batch end sent for the first time is at the head of the fifo
  assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_start && !replay_active && header_tag.batch_end)
      || ((batch_count != 5'd0) && (batch_head.position == send_position)));

  // the pairs of every beat are in the gearbox, so a frame never pauses
  assert property (@(posedge clk) disable iff (!rst_n)
    !(link_running && frame_active)
      || (gear_count >= ((beat_offset >= 3'd4 && data_beat != 4'd12) ? 3'd2 : 3'd1)));

endmodule
