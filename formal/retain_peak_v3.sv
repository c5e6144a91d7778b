module mlw_retain_peak_v3_check #(
  parameter int NUM_QUEUES = 9
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        fabric_ready,
  input logic [1:0]                  state,
  input logic                        perform,
  input logic                        access_write,
  input logic [3:0]                  access_register,
  input logic [3:0]                  access_queue,
  input logic                        desc_access_done,
  input logic [7:0]                  retained_lines,
  input logic [7:0]                  retained_lines_q,
  input logic [7:0]                  retain_peak,
  input logic [NUM_QUEUES-1:0][31:0] next_seq,
  input logic [NUM_QUEUES-1:0][31:0] next_line_seq,
  input logic [NUM_QUEUES-1:0][31:0] committed_seq,
  input logic [31:0]                 response_data
);

  // RETAIN_PEAK (0x024) as the request word carries it: {0, address bit 5, address bits 3:2}
  localparam logic [11:0] RETAIN_PEAK_ADDRESS = 12'h024;
  localparam logic [3:0] RETAIN_PEAK_WORD = {1'b0, RETAIN_PEAK_ADDRESS[5], RETAIN_PEAK_ADDRESS[3:2]};
  localparam logic [7:0] FULL_COUNT = 8'd128;

  // queue registers by their offset in a queue block, {1, offset bits 4:2}
  localparam logic [3:0] NEXT_SEQ_WORD = {1'b1, 3'd2};
  localparam logic [3:0] NEXT_LINE_SEQ_WORD = {1'b1, 3'd3};
  localparam logic [3:0] COMMITTED_SEQ_WORD = {1'b1, 3'd4};

  // the core's encoding of its handshake states
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_DESCRIPTOR = 2'd2;

  // events of this cycle
  logic        clearing_write;
  logic        peak_decode;
  logic        queue_decode;
  logic        past_end;
  logic        response_loaded;
  logic [7:0]  larger;
  logic [31:0] queue_value;
  logic        words_nonzero;

  assign clearing_write = perform && access_write && access_register == RETAIN_PEAK_WORD;
  assign peak_decode = state == STATE_DECODE && access_register == RETAIN_PEAK_WORD;
  assign queue_decode = state == STATE_DECODE && access_register inside {NEXT_SEQ_WORD, NEXT_LINE_SEQ_WORD, COMMITTED_SEQ_WORD};
  assign past_end = int'(access_queue) >= NUM_QUEUES;
  assign response_loaded = state == STATE_DECODE || (state == STATE_DESCRIPTOR && desc_access_done);
  assign larger = retained_lines_q > retain_peak ? retained_lines_q : retain_peak;
  assign words_nonzero = |{next_seq, next_line_seq, committed_seq};

  // the word that the specification gives a queue register read
  always_comb begin
    queue_value = '0;
    if (!past_end) begin
      case (access_register)
        NEXT_SEQ_WORD: queue_value = next_seq[access_queue];
        NEXT_LINE_SEQ_WORD: queue_value = next_line_seq[access_queue];
        COMMITTED_SEQ_WORD: queue_value = committed_seq[access_queue];
        default: queue_value = '0;
      endcase
    end
  end

  // the previous cycle
  logic        started = 1'b0;
  logic        previous_reset;
  logic        previous_fabric_reset;
  logic        previous_clear;
  logic        previous_decode = 1'b0;
  logic        previous_queue_decode = 1'b0;
  logic        previous_past_end;
  logic        previous_words_nonzero;
  logic        previous_loaded;
  logic [7:0]  previous_count;
  logic [7:0]  previous_copy;
  logic [7:0]  previous_peak;
  logic [7:0]  previous_larger;
  logic [31:0] previous_queue_value;
  logic [31:0] previous_response;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_reset <= !rst_n;
    previous_fabric_reset <= !fabric_ready;
    previous_clear <= clearing_write;
    previous_decode <= peak_decode;
    previous_queue_decode <= queue_decode;
    previous_past_end <= past_end;
    previous_words_nonzero <= words_nonzero;
    previous_loaded <= response_loaded;
    previous_count <= retained_lines;
    previous_copy <= retained_lines_q;
    previous_peak <= retain_peak;
    previous_larger <= larger;
    previous_queue_value <= queue_value;
    previous_response <= response_data;
  end

  // counts from the last core reset or clearing write on, as the table around a clearing write
  // gives them; age 1 is the cycle after the clear, and 3 stands for every later cycle. A core
  // reset clears the copy too, so the count of its last cycle is taken as 0.
  logic       cleared = 1'b0;
  logic [1:0] age;
  logic [7:0] largest_count;
  logic [7:0] previous_largest;
  logic [7:0] count_at_clear;
  logic       by_write;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing_write) begin
      cleared <= 1'b1;
      age <= 2'd1;
      largest_count <= rst_n ? retained_lines : 8'd0;
      count_at_clear <= retained_lines;
      by_write <= rst_n;
    end else begin
      if (age != 2'd3)
        age <= age + 2'd1;
      if (retained_lines > largest_count)
        largest_count <= retained_lines;
    end
    previous_largest <= largest_count;
  end

  // every count that the register can take since the last core reset or clearing write within 0
  // to 128, the count of the write's cycle included
  logic bounded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing_write)
      bounded <= !rst_n || retained_lines <= FULL_COUNT;
    else
      bounded <= bounded && retained_lines <= FULL_COUNT;
  end

`ifdef RETAIN_PEAK_FROM_RESET
  // counts within 0 to 128 from a core reset on, where a wrong copy must fail too
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      start_in_reset: assume (!rst_n);
    count_in_range: assume (retained_lines <= FULL_COUNT);
  end
`endif

  // the copy and the register
  always_comb begin
    if (started) begin
      if (previous_reset)
        copy_reset: assert (retained_lines_q == 8'd0);
      else
        copy_follows: assert (retained_lines_q == previous_count);
      if (previous_reset || previous_clear)
        peak_cleared: assert (retain_peak == 8'd0);
      else begin
        peak_never_falls: assert (retain_peak >= previous_peak);
        if (previous_copy > previous_peak)
          peak_new_maximum: assert (retain_peak == previous_copy);
        else
          peak_holds: assert (retain_peak == previous_peak);
        if (previous_fabric_reset)
          peak_fabric_reset: assert (retain_peak == previous_larger);
      end
    end
  end

  always_comb begin
    if (bounded)
      peak_range: assert (retain_peak <= FULL_COUNT);
  end

  // the table around a clearing write, which a core reset follows too
  always_comb begin
    if (started && clearing_write && !previous_reset && !previous_clear)
      table_write_cycle: assert (retain_peak == previous_larger);
    if (cleared) begin
      if (age == 2'd1)
        table_cleared: assert (retain_peak == 8'd0);
      else
        table_largest: assert (retain_peak == previous_largest);
    end
  end

  // reads: the decode loads the register, or the queue word (0 past the end), into the response,
  // which then holds until the next load
  always_comb begin
    if (started && previous_decode)
      read_decode: assert (response_data == {24'd0, previous_peak});
    if (started && previous_queue_decode)
      read_queue: assert (response_data == previous_queue_value);
    if (started && previous_queue_decode && previous_past_end)
      read_past_end: assert (response_data == 32'd0);
    if (started && !previous_loaded)
      response_holds: assert (response_data == previous_response);
  end

  // reachability of the cases above, in cycles after a core reset so that no case rests on a free
  // start value
  logic reset_seen = 1'b0;
  logic reset_passed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    reset_passed <= reset_seen;
  end

  always_comb begin
    if (reset_passed) begin
      cover_clear_nonzero: cover (previous_clear && !previous_reset && previous_peak != 8'd0);
      cover_clear_takes_count: cover (cleared && by_write && age == 2'd2 && retain_peak != 8'd0);
      cover_reset_skips_count: cover (cleared && !by_write && age == 2'd3 && retain_peak != 8'd0 && retain_peak < count_at_clear);
      cover_new_maximum: cover (!previous_reset && !previous_clear && previous_peak != 8'd0 && previous_copy > previous_peak);
      cover_fabric_reset: cover (previous_fabric_reset && !previous_reset && previous_peak != 8'd0);
      cover_read_then_rise: cover (previous_decode && !previous_reset && retain_peak != previous_peak && previous_peak != 8'd0);
      cover_read_full: cover (previous_decode && !previous_reset && response_data == {24'd0, FULL_COUNT});
      cover_read_in_range: cover (previous_queue_decode && !previous_past_end && response_data != 32'd0);
      cover_read_past_end: cover (previous_queue_decode && previous_past_end && previous_words_nonzero);
    end
  end

endmodule

// the state is named, because an implicit connection may not drop its enum type
bind mlw_regs_core mlw_retain_peak_v3_check #(.NUM_QUEUES (NUM_QUEUES)) u_retain_peak_check (.*, .state (state));
