module mlw_rx_lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [19:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [19:0] read_data
);

  logic [7:0][19:0] storage;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;
  logic       write_side_synced;
  logic [1:0] write_side_delay;
  logic       read_enable;

  // write side
  mlw_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // a beat that finds the fifo full is dropped, since the lane has no backpressure
  assign full              = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable      = write_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      storage[write_binary[2:0]] <= write_data;
  end

  // read side
  mlw_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  mlw_sync u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_side_synced)
  );

  // The write pointer jumps back to zero when its side is reset, which is not a
  // Gray step. The read side stays empty until the release has passed two more
  // flops, so the pointer synchronizer has settled on zero by then even when the
  // write clock was stopped during the core reset.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n)
      write_side_delay <= 2'b00;
    else
      write_side_delay <= {write_side_delay[0], write_side_synced};
  end

  assign read_valid       = write_side_delay[1] & (write_gray_synced != read_gray);
  assign read_data        = storage[read_binary[2:0]];
  assign read_enable      = read_valid & read_ready;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
