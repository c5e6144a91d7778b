module mlw_ingress #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         wc_app_valid,
  output logic                         wc_app_ready,
  input  logic [63:0]                  wc_app_desc,
  input  logic [127:0]                 wc_app_data,
  input  logic [NUM_QUEUES-1:0]        queue_enable,
  input  logic                         seq_write,
  input  logic [3:0]                   seq_write_queue,
  input  logic [31:0]                  seq_write_value,
  output logic [NUM_QUEUES-1:0][31:0]  next_seq,
  output logic                         append_reject,
  output logic                         beat_valid,
  input  logic                         beat_ready,
  output logic [127:0]                 beat_data,
  output logic [3:0]                   beat_queue,
  output logic [4:0]                   beat_bytes,
  output logic [1:0]                   beat_kind,
  output logic                         beat_batch_end
);

  localparam logic [31:0] MAGIC = 32'h4857_4C4D;
  localparam int FIFO_DEPTH = 64;

  // Each accepted beat may still add three entries after ready is decided, and
  // two more beats can follow before the count catches up.
  localparam int RESERVE_LIMIT = FIFO_DEPTH - 9;

  // append framing at the port
  logic        app_fire;
  logic        expect_first;
  logic [8:0]  beat_index;
  logic [8:0]  last_index;
  logic        beat_is_last;
  logic        header_gap;
  logic [6:0]  reserved;
  logic [63:0] desc_hold;

  assign app_fire = wc_app_valid & wc_app_ready;
  assign last_index = desc_hold[12:4] - 9'(desc_hold[3:0] == 4'd0);
  assign beat_is_last = expect_first ? (wc_app_desc[12:0] <= 13'd16) : (beat_index == last_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_app_ready <= 1'b0;
      header_gap <= 1'b0;
      expect_first <= 1'b1;
      beat_index <= '0;
    end else begin
      wc_app_ready <= !(app_fire && beat_is_last) && !header_gap && (reserved <= 7'(RESERVE_LIMIT));
      header_gap <= app_fire && beat_is_last;
      if (app_fire) begin
        expect_first <= beat_is_last;
        beat_index <= expect_first ? 9'd1 : beat_index + 9'd1;
      end
    end
  end

  // input registers
  logic         input_valid;
  logic         input_first;
  logic         input_last;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= app_fire;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= expect_first;
    input_last <= beat_is_last;
    input_data <= wc_app_data;
    if (app_fire && expect_first) begin
      desc_hold <= wc_app_desc;
    end
  end

  // descriptor check
  logic [3:0]  append_queue;
  logic [12:0] append_length;
  logic [15:0] enable_wide;
  logic        reject;
  logic        drop_append;
  logic        keep;

  assign append_queue = desc_hold[63:60];
  assign append_length = desc_hold[12:0];
  assign enable_wide = 16'(queue_enable);
  assign reject = !enable_wide[append_queue] || append_length == 13'd0 || append_length > 13'd4096;
  assign keep = input_valid && (input_first ? !reject : !drop_append);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_append <= 1'b0;
      append_reject <= 1'b0;
    end else begin
      if (input_valid && input_first) begin
        drop_append <= reject;
      end
      append_reject <= input_valid && input_first && reject;
    end
  end

  // append sequence
  logic [15:0][31:0] seq_wide;
  logic [31:0]       seq_current;
  logic [31:0]       seq_hold;
  logic              seq_take;

  assign seq_wide = 512'(next_seq);
  assign seq_current = seq_wide[append_queue];
  assign seq_take = keep && input_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (seq_write && seq_write_queue == 4'(q)) begin
          next_seq[q] <= seq_write_value;
        end else if (seq_take && append_queue == 4'(q)) begin
          next_seq[q] <= seq_current + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_take) begin
      seq_hold <= seq_current;
    end
  end

  // payload stage
  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic [127:0] stage_data;
  logic [15:0]  byte_keep;
  logic [127:0] crc_data;

  assign byte_keep = (input_last && append_length[3:0] != 4'd0) ? (16'h1 << append_length[3:0]) - 16'h1 : 16'hFFFF;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_data[8*i +: 8] = input_data[8*i +: 8] & {8{byte_keep[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= input_first;
    stage_last <= input_last;
    stage_data <= input_data;
  end

  // header beats follow the last payload beat
  logic       header_one;
  logic       header_two;
  logic [3:0] header_two_queue;
  logic       header_two_batch;
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_one <= 1'b0;
      header_two <= 1'b0;
    end else begin
      header_one <= stage_valid && stage_last;
      header_two <= header_one;
    end
  end

  always_ff @(posedge clk) begin
    if (header_one) begin
      header_two_queue <= append_queue;
      header_two_batch <= desc_hold[13];
    end
  end

  mlw_crc32c u_crc (
    .clk       (clk),
    .data      (crc_data),
    .update    (stage_valid),
    .restart   (stage_first),
    .finish    (header_one),
    .pad_bytes (4'(-append_length[3:0])),
    .crc       (crc)
  );

  // fifo write
  logic         fifo_wen;
  logic [127:0] fifo_wdata;
  logic [9:0]   fifo_wside;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [FIFO_DEPTH-1:0][9:0] side_entries;

  assign fifo_wen = stage_valid || header_one || header_two;

  always_comb begin
    if (header_two) begin
      fifo_wdata = {96'h0, crc};
      fifo_wside = {header_two_queue, 4'd15, 1'b1, header_two_batch};
    end else if (header_one) begin
      fifo_wdata = {desc_hold, seq_hold, MAGIC};
      fifo_wside = {append_queue, 4'd15, 2'd1};
    end else begin
      fifo_wdata = stage_data;
      fifo_wside = {append_queue, stage_last ? append_length[3:0] - 4'd1 : 4'd15, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (fifo_wen) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_wen) begin
      side_entries[write_pointer[5:0]] <= fifo_wside;
    end
  end

  // fifo read with the bank output as the first stage
  logic        fifo_ren;
  logic        read_valid;
  logic        read_move;
  logic [9:0]  read_side;
  logic [127:0] read_data;

  assign read_move = read_valid && (!beat_valid || beat_ready);
  assign fifo_ren = (write_pointer != read_pointer) && (!read_valid || read_move);

  for (genvar k = 0; k < 2; k++) begin : gen_fifo
    mlw_rf_64x64 u_fifo_bank (
      .clk   (clk),
      .wen   (fifo_wen),
      .waddr (write_pointer[5:0]),
      .wdata (fifo_wdata[64*k +: 64]),
      .ren   (fifo_ren),
      .raddr (read_pointer[5:0]),
      .rdata (read_data[64*k +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fifo_ren) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_valid <= fifo_ren || (read_valid && !read_move);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ren) begin
      read_side <= side_entries[read_pointer[5:0]];
    end
  end

  // entries held or on their way
  logic [1:0] reserve_add;

  assign reserve_add = keep ? (input_last ? 2'd3 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 7'(reserve_add) - 7'(fifo_ren);
    end
  end

  // beat output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || beat_ready) begin
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      beat_data <= read_data;
      beat_queue <= read_side[9:6];
      beat_bytes <= {1'b0, read_side[5:2]} + 5'd1;
      beat_kind <= read_side[1] ? 2'd2 : read_side[1:0];
      beat_batch_end <= read_side[1] && read_side[0];
    end
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n) 7'(write_pointer - read_pointer) <= 7'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) 2'(stage_valid) + 2'(header_one) + 2'(header_two) <= 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 7'(FIFO_DEPTH));

endmodule
