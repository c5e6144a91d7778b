module mlw_retain_peak_check (
  input logic        clk,
  input logic        rst_n,
  input logic        fabric_ready,
  input logic [1:0]  state,
  input logic        perform,
  input logic        access_write,
  input logic [3:0]  access_register,
  input logic        desc_access_done,
  input logic [7:0]  retained_lines,
  input logic [7:0]  retained_lines_q,
  input logic [7:0]  retain_peak,
  input logic [31:0] response_data
);

  // RETAIN_PEAK (0x024) as the request word carries it: {0, address bit 5, address bits 3:2}
  localparam logic [11:0] RETAIN_PEAK_ADDRESS = 12'h024;
  localparam logic [3:0] RETAIN_PEAK_WORD = {1'b0, RETAIN_PEAK_ADDRESS[5], RETAIN_PEAK_ADDRESS[3:2]};
  localparam logic [7:0] FULL_COUNT = 8'd128;

  // the core's encoding of its handshake states
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_DESCRIPTOR = 2'd2;

  // events of this cycle
  logic       clearing_write;
  logic       peak_decode;
  logic       response_loaded;
  logic [7:0] larger;

  assign clearing_write = perform && access_write && access_register == RETAIN_PEAK_WORD;
  assign peak_decode = state == STATE_DECODE && access_register == RETAIN_PEAK_WORD;
  assign response_loaded = state == STATE_DECODE || (state == STATE_DESCRIPTOR && desc_access_done);
  assign larger = retained_lines_q > retain_peak ? retained_lines_q : retain_peak;

  // the previous cycle
  logic        started = 1'b0;
  logic        previous_reset;
  logic        previous_fabric_reset;
  logic        previous_clear;
  logic        previous_decode = 1'b0;
  logic        previous_loaded;
  logic [7:0]  previous_count;
  logic [7:0]  previous_copy;
  logic [7:0]  previous_peak;
  logic [7:0]  previous_larger;
  logic [31:0] previous_response;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_reset <= !rst_n;
    previous_fabric_reset <= !fabric_ready;
    previous_clear <= clearing_write;
    previous_decode <= peak_decode;
    previous_loaded <= response_loaded;
    previous_count <= retained_lines;
    previous_copy <= retained_lines_q;
    previous_peak <= retain_peak;
    previous_larger <= larger;
    previous_response <= response_data;
  end

  // counts from the last core reset or clearing write on, as the table around a clearing write
  // gives them; age 1 is the cycle after the write, and 3 stands for every later cycle
  logic       cleared = 1'b0;
  logic [1:0] age;
  logic [7:0] largest_count;
  logic [7:0] previous_largest;
  logic [7:0] copy_at_clear;
  logic       by_write;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing_write) begin
      cleared <= 1'b1;
      age <= 2'd1;
      largest_count <= retained_lines;
      copy_at_clear <= retained_lines_q;
      by_write <= rst_n;
    end else begin
      if (age != 2'd3)
        age <= age + 2'd1;
      if (retained_lines > largest_count)
        largest_count <= retained_lines;
    end
    previous_largest <= largest_count;
  end

  // every count since the last core reset or clearing write within 0 to 128, the count of the
  // last reset cycle or of the write's cycle included
  logic bounded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing_write)
      bounded <= retained_lines <= FULL_COUNT;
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

  // the read: the decode loads 0, and the cycle after it ORs the register into bits 7:0, so a read
  // performed in cycle r returns the register of cycle r + 1; the response holds otherwise
  always_comb begin
    if (started && previous_decode)
      read_decode_zero: assert (response_data == 32'd0);
  end

  logic two_back_decode = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    two_back_decode <= previous_decode;
    settled <= started;
  end

  always_comb begin
    if (two_back_decode) begin
      read_low_ored: assert (response_data[7:0] == (previous_response[7:0] | previous_peak));
      read_high_kept: assert (response_data[31:8] == previous_response[31:8]);
    end
    // from the second cycle on, since the read flag of the core starts unknown
    if (settled && !previous_loaded && !two_back_decode)
      response_holds: assert (response_data == previous_response);
  end

  // reachability of the cases above, from a core reset so that no case rests on a free start value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (started && reset_seen) begin
      cover_clear_nonzero: cover (previous_clear && !previous_reset && previous_peak != 8'd0);
      cover_clear_takes_count: cover (cleared && by_write && age == 2'd2 && retain_peak != 8'd0);
      cover_clear_skips_copy: cover (cleared && by_write && age == 2'd2 && retain_peak < copy_at_clear);
      cover_new_maximum: cover (!previous_reset && !previous_clear && previous_peak != 8'd0 && previous_copy > previous_peak);
      cover_fabric_reset: cover (previous_fabric_reset && !previous_reset && previous_peak != 8'd0);
      cover_read_later_value: cover (previous_decode && !previous_reset && retain_peak != previous_peak);
      cover_read_full: cover (two_back_decode && !previous_reset && response_data == {24'd0, FULL_COUNT});
    end
  end

endmodule

// the state is named, because an implicit connection may not drop its enum type
bind mlw_regs_core mlw_retain_peak_check u_retain_peak_check (.*, .state (state));
