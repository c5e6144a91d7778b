module mlw_packer #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         beat_valid,
  output logic                         beat_ready,
  input  logic [127:0]                 beat_data,
  input  logic [3:0]                   beat_queue,
  input  logic [4:0]                   beat_bytes,
  input  logic [1:0]                   beat_kind,
  input  logic                         beat_batch_end,
  input  logic                         close_valid,
  output logic                         close_ready,
  input  logic [3:0]                   close_queue,
  output logic [NUM_QUEUES-1:0]        line_open,
  output logic                         touch_valid,
  output logic [3:0]                   touch_queue,
  input  logic                         line_seq_write,
  input  logic [3:0]                   line_seq_write_queue,
  input  logic [31:0]                  line_seq_write_value,
  output logic [NUM_QUEUES-1:0][31:0]  next_line_seq,
  output logic [3:0]                   pack_wen,
  output logic [3:0][6:0]              pack_waddr,
  output logic [3:0][63:0]             pack_wdata,
  output logic [3:0][63:0]             pack_wmask,
  output logic                         line_valid,
  input  logic                         line_ready,
  output logic [3:0]                   line_slot,
  output logic [3:0]                   line_queue,
  output logic [31:0]                  line_seq,
  output logic [8:0]                   line_fill,
  output logic                         line_batch_end,
  output logic [31:0]                  line_batch_seq,
  input  logic                         slot_free_valid,
  input  logic [3:0]                   slot_free
);

  // queue state, fill zero while no line is open
  logic [NUM_QUEUES-1:0][7:0] fill;
  logic [NUM_QUEUES-1:0][3:0] slot;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      line_open[q] = fill[q] != 8'd0;
    end
  end

  // close requests go ahead of beats
  logic close_fire;
  logic beat_fire;
  logic slots_ready;

  assign beat_ready = slots_ready && !close_valid;
  assign close_fire = close_valid && close_ready;
  assign beat_fire = beat_valid && beat_ready;

  // free slot pick
  logic [15:0] free_slots;
  logic [3:0]  free_pick;
  logic        free_any;
  logic        free_many;

  always_comb begin
    free_pick = '0;
    for (int s = 15; s >= 0; s--) begin
      if (free_slots[s]) begin
        free_pick = 4'(s);
      end
    end
  end

  assign free_any = free_slots != 16'h0;
  assign free_many = (free_slots & (free_slots - 16'h1)) != 16'h0;

  // fill offset and slot step
  logic [15:0][7:0] fill_wide;
  logic [15:0][3:0] slot_wide;
  logic [3:0] op_queue;
  logic [7:0] fill_current;
  logic [3:0] slot_current;
  logic       open_current;
  logic [8:0] fill_sum;
  logic       fill_full;
  logic       fill_cross;
  logic       batch_close;
  logic       allocate;

  assign op_queue = close_valid ? close_queue : beat_queue;
  assign fill_wide = 128'(fill);
  assign slot_wide = 64'(slot);
  assign fill_current = fill_wide[op_queue];
  assign open_current = fill_current != 8'd0;
  assign slot_current = open_current ? slot_wide[op_queue] : free_pick;
  assign fill_sum = {1'b0, fill_current} + {4'd0, beat_bytes};
  assign fill_full = fill_sum[8];
  assign fill_cross = fill_full && fill_sum[7:0] != 8'd0;
  assign batch_close = beat_kind == 2'd2 && beat_batch_end;
  assign allocate = beat_fire && (!open_current || fill_cross);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (op_queue == 4'(q)) begin
          if (close_fire || (beat_fire && batch_close)) begin
            fill[q] <= 8'd0;
          end else if (beat_fire) begin
            fill[q] <= fill_sum[7:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (allocate && op_queue == 4'(q)) begin
        slot[q] <= free_pick;
      end
    end
  end

  // slot pool
  // slot_free has no reset, so it is decoded only when valid
  logic [15:0] released_slot;

  assign released_slot = slot_free_valid ? (16'd1 << slot_free) : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 16'hFFFF;
      slots_ready <= 1'b0;
      close_ready <= 1'b0;
    end else begin
      free_slots <= (free_slots & ~(16'(allocate) << free_pick)) | released_slot;
      slots_ready <= free_many || (free_any && !allocate) || slot_free_valid;
      close_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= beat_fire;
    end
  end

  always_ff @(posedge clk) begin
    touch_queue <= beat_queue;
  end

  // stage 2 registers
  logic         align_write;
  logic         align_close_first;
  logic         align_close_second;
  logic         align_header_one;
  logic [127:0] align_data;
  logic [7:0]   align_offset;
  logic [4:0]   align_bytes;
  logic [3:0]   align_queue;
  logic [3:0]   align_slot_first;
  logic [3:0]   align_slot_second;
  logic [8:0]   align_fill_first;
  logic [7:0]   align_fill_second;
  logic         align_batch_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_write <= 1'b0;
      align_close_first <= 1'b0;
      align_close_second <= 1'b0;
      align_header_one <= 1'b0;
    end else begin
      align_write <= beat_fire;
      align_close_first <= (close_fire && open_current) || (beat_fire && (fill_full || batch_close));
      align_close_second <= beat_fire && fill_cross && batch_close;
      align_header_one <= beat_fire && beat_kind == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    align_data <= beat_data;
    align_offset <= fill_current;
    align_bytes <= beat_bytes;
    align_queue <= op_queue;
    align_slot_first <= slot_current;
    align_slot_second <= free_pick;
    align_fill_first <= close_fire ? {1'b0, fill_current} : (fill_full ? 9'h100 : fill_sum);
    align_fill_second <= fill_sum[7:0];
    align_batch_first <= !close_fire && batch_close && !fill_cross;
  end

  // rotate into the row image
  logic [4:0]   row_byte;
  logic [2:0]   row;
  logic [127:0] rotated;
  logic [31:0]  span;
  logic [31:0]  byte_enable;

  assign row_byte = align_offset[4:0];
  assign row = align_offset[7:5];

  always_comb begin
    rotated = align_data;
    for (int k = 0; k < 4; k++) begin
      if (row_byte[k]) begin
        rotated = (rotated << (8 << k)) | (rotated >> (128 - (8 << k)));
      end
    end
  end

  always_comb begin
    span = (32'h1 << align_bytes) - 32'h1;
    for (int k = 0; k < 5; k++) begin
      if (row_byte[k]) begin
        span = (span << (1 << k)) | (span >> (32 - (1 << k)));
      end
    end
    byte_enable = align_write ? span : 32'h0;
  end

  // Banks below the start byte hold the wrapped part, in the next row, and past
  // row 7 in the second slot.
  logic [3:0]      bank_enable;
  logic [3:0][6:0] bank_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = byte_enable[8*b +: 8] != 8'h0;
      if (2'(b) < row_byte[4:3]) begin
        bank_address[b] = {(row == 3'd7) ? align_slot_second : align_slot_first, row + 3'd1};
      end else begin
        bank_address[b] = {align_slot_first, row};
      end
    end
  end

  // stage 3 bank write registers
  logic [127:0] write_data;
  logic [31:0]  write_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_wen <= '0;
    end else begin
      pack_wen <= bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    pack_waddr <= bank_address;
    write_data <= rotated;
    write_bytes <= byte_enable;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pack_wdata[b] = write_data[64*(b%2) +: 64];
      for (int i = 0; i < 8; i++) begin
        pack_wmask[b][8*i +: 8] = {8{write_bytes[8*b + i]}};
      end
    end
  end

  // line sequence at close
  logic [15:0][31:0] seq_wide;
  logic [31:0] batch_seq;
  logic [31:0] seq_base;
  logic [31:0] seq_second;
  logic        seq_override;

  assign seq_override = line_seq_write && line_seq_write_queue == align_queue;
  assign seq_wide = 512'(next_line_seq);
  assign seq_base = seq_override ? line_seq_write_value : seq_wide[align_queue];
  assign seq_second = seq_base + 32'd1;

  always_ff @(posedge clk) begin
    if (align_header_one) begin
      batch_seq <= align_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_line_seq <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (align_close_first && align_queue == 4'(q)) begin
          next_line_seq[q] <= align_close_second ? seq_second + 32'd1 : seq_second;
        end else if (line_seq_write && line_seq_write_queue == 4'(q)) begin
          next_line_seq[q] <= line_seq_write_value;
        end
      end
    end
  end

  // closed line records, one per slot
  logic [15:0][3:0]  entry_queue;
  logic [15:0][31:0] entry_seq;
  logic [15:0][8:0]  entry_fill;
  logic [15:0]       entry_batch_end;
  logic [15:0][31:0] entry_batch_seq;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (align_close_first && align_slot_first == 4'(s)) begin
        entry_queue[s] <= align_queue;
        entry_seq[s] <= seq_base;
        entry_fill[s] <= align_fill_first;
        entry_batch_end[s] <= align_batch_first;
        entry_batch_seq[s] <= batch_seq;
      end else if (align_close_second && align_slot_second == 4'(s)) begin
        entry_queue[s] <= align_queue;
        entry_seq[s] <= seq_second;
        entry_fill[s] <= {1'b0, align_fill_second};
        entry_batch_end[s] <= 1'b1;
        entry_batch_seq[s] <= batch_seq;
      end
    end
  end

  // closed line fifo, in close order
  logic [15:0][3:0] closed_slot;
  logic [3:0]       closed_head;
  logic [3:0]       closed_tail;
  logic [4:0]       closed_count;
  logic             closed_pop;
  logic [1:0]       closed_push;

  assign closed_push = {1'b0, align_close_first} + {1'b0, align_close_second};
  assign closed_pop = closed_count != 5'd0 && (!line_valid || line_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_head <= '0;
      closed_tail <= '0;
      closed_count <= '0;
    end else begin
      closed_head <= closed_head + 4'(closed_pop);
      closed_tail <= closed_tail + 4'(closed_push);
      closed_count <= closed_count + 5'(closed_push) - 5'(closed_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (align_close_first) begin
      closed_slot[closed_tail] <= align_slot_first;
    end
    if (align_close_second) begin
      closed_slot[closed_tail + 4'd1] <= align_slot_second;
    end
  end

  // line output registers
  logic [3:0] head_slot;

  assign head_slot = closed_slot[closed_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (!line_valid || line_ready) begin
      line_valid <= closed_count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (closed_pop) begin
      line_slot <= head_slot;
      line_queue <= entry_queue[head_slot];
      line_seq <= entry_seq[head_slot];
      line_fill <= entry_fill[head_slot];
      line_batch_end <= entry_batch_end[head_slot];
      line_batch_seq <= entry_batch_seq[head_slot];
    end
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || (free_slots[free_pick]));
  assert property (@(posedge clk) disable iff (!rst_n) !slot_free_valid || (!free_slots[slot_free]));
  assert property (@(posedge clk) disable iff (!rst_n) !beat_fire || (beat_bytes >= 5'd1 && beat_bytes <= 5'd16 && beat_kind != 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) !beat_fire || (32'(beat_queue) < NUM_QUEUES));
  assert property (@(posedge clk) disable iff (!rst_n) !close_fire || (32'(close_queue) < NUM_QUEUES));
  assert property (@(posedge clk) disable iff (!rst_n) !align_write || ($countones(byte_enable) == 32'(align_bytes)));
  assert property (@(posedge clk) disable iff (!rst_n) $countones(pack_wen) <= 3);
  assert property (@(posedge clk) disable iff (!rst_n) closed_count + 5'(closed_push) <= 5'd16);

endmodule
