module mlw_retain_peak_check (
  input logic        clk,
  input logic        rst_n,
  input logic        fabric_ready,
  input logic        perform,
  input logic        access_write,
  input logic [3:0]  access_register,
  input logic [7:0]  retained_lines,
  input logic [7:0]  retain_peak,
  input logic [31:0] response_data
);

  // RETAIN_PEAK (0x024) as the request word carries it: {0, address bit 5, address bits 3:2}
  localparam logic [11:0] RETAIN_PEAK_ADDRESS = 12'h024;
  localparam logic [3:0] RETAIN_PEAK_WORD = {1'b0, RETAIN_PEAK_ADDRESS[5], RETAIN_PEAK_ADDRESS[3:2]};
  localparam logic [7:0] FULL_COUNT = 8'd128;

  // events of this cycle
  logic       clearing_write;
  logic       peak_read;
  logic [7:0] larger;

  assign clearing_write = perform && access_write && access_register == RETAIN_PEAK_WORD;
  assign peak_read = perform && !access_write && access_register == RETAIN_PEAK_WORD;
  assign larger = retained_lines > retain_peak ? retained_lines : retain_peak;

  // the previous cycle
  logic       started = 1'b0;
  logic       previous_reset;
  logic       previous_fabric_reset;
  logic       previous_clear;
  logic       previous_read;
  logic [7:0] previous_count;
  logic [7:0] previous_peak;
  logic [7:0] previous_larger;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_reset <= !rst_n;
    previous_fabric_reset <= !fabric_ready;
    previous_clear <= clearing_write;
    previous_read <= peak_read;
    previous_count <= retained_lines;
    previous_peak <= retain_peak;
    previous_larger <= larger;
  end

  // every count since the last core reset or clearing write within 0 to 128
  logic bounded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bounded <= 1'b1;
    else if (clearing_write)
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

  // register against the specification
  always_comb begin
    if (started) begin
      if (previous_reset)
        peak_reset: assert (retain_peak == 8'd0);
      else if (previous_clear)
        peak_clear: assert (retain_peak == previous_count);
      else begin
        peak_never_falls: assert (retain_peak >= previous_peak);
        if (previous_count > previous_peak)
          peak_new_maximum: assert (retain_peak == previous_count);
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

  // a read returns the register as it stood in the cycle of the read, in bits 7:0
  always_comb begin
    if (started && previous_read)
      read_value: assert (response_data == {24'd0, previous_peak});
  end

  // reachability of the cases above, from a core reset so that no case rests on a free start value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (started && reset_seen) begin
      cover_clear_lower: cover (previous_clear && !previous_reset && previous_count < previous_peak);
      cover_clear_higher: cover (previous_clear && !previous_reset && previous_peak != 8'd0 && previous_count > previous_peak);
      cover_new_maximum: cover (!previous_reset && !previous_clear && previous_peak != 8'd0 && previous_count > previous_peak);
      cover_fabric_reset: cover (previous_fabric_reset && !previous_reset && previous_peak != 8'd0);
      cover_read_full: cover (previous_read && !previous_reset && response_data == {24'd0, FULL_COUNT});
    end
  end

endmodule

bind mlw_regs_core mlw_retain_peak_check u_retain_peak_check (.*);
