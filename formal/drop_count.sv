module mlw_drop_count_check (
  input logic        clk,
  input logic        rst_n,
  input logic        perform,
  input logic        access_write,
  input logic [3:0]  access_register,
  input logic [1:0]  completion_drop,
  input logic [31:0] drop_count,
  input logic [31:0] response_data
);

  // DROP_COUNT (0x020) as the request word carries it: {0, address bit 5, address bits 3:2}
  localparam logic [11:0] DROP_COUNT_ADDRESS = 12'h020;
  localparam logic [3:0] DROP_COUNT_WORD = {1'b0, DROP_COUNT_ADDRESS[5], DROP_COUNT_ADDRESS[3:2]};

  // events of this cycle
  logic        clearing_write;
  logic        count_read;
  logic [1:0]  drops;
  logic [32:0] unbounded;

  assign clearing_write = perform && access_write && access_register == DROP_COUNT_WORD;
  assign count_read = perform && !access_write && access_register == DROP_COUNT_WORD;
  assign drops = 2'(completion_drop[0]) + 2'(completion_drop[1]);
  assign unbounded = 33'(drop_count) + 33'(drops);

  // the previous cycle
  logic        started = 1'b0;
  logic        previous_reset;
  logic        previous_clear;
  logic        previous_read;
  logic [1:0]  previous_drops;
  logic [31:0] previous_count;
  logic [32:0] previous_unbounded;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_reset <= !rst_n;
    previous_clear <= clearing_write;
    previous_read <= count_read;
    previous_drops <= drops;
    previous_count <= drop_count;
    previous_unbounded <= unbounded;
  end

  // count against the specification
  always_comb begin
    if (started) begin
      if (previous_reset)
        count_reset: assert (drop_count == 32'd0);
      else if (previous_clear)
        count_clear: assert (drop_count == 32'(previous_drops));
      else if (previous_unbounded > 33'h0_FFFF_FFFF)
        count_saturate: assert (drop_count == 32'hFFFF_FFFF);
      else
        count_add: assert (drop_count == previous_unbounded[31:0]);
    end
  end

  // never wraps, and the specification's own example
  always_comb begin
    if (started && !previous_reset && !previous_clear) begin
      count_monotonic: assert (drop_count >= previous_count);
      if (previous_count == 32'hFFFF_FFFE && previous_drops == 2'd2)
        count_example: assert (drop_count == 32'hFFFF_FFFF);
    end
  end

  // a read returns the count before or after the cycle's change
  always_comb begin
    if (started && previous_read)
      read_value: assert (response_data == previous_count || response_data == drop_count);
  end

  // reachability of the cases above
  always_comb begin
    if (started) begin
      cover_clear_two: cover (previous_clear && !previous_reset && previous_drops == 2'd2);
      cover_saturation: cover (!previous_reset && !previous_clear && previous_count == 32'hFFFF_FFFE && previous_drops == 2'd2);
      cover_held: cover (!previous_reset && !previous_clear && previous_count == 32'hFFFF_FFFF && previous_drops != 2'd0);
      cover_read: cover (previous_read && !previous_reset && response_data == 32'hFFFF_FFFF);
    end
  end

endmodule

bind mlw_regs_core mlw_drop_count_check u_drop_count_check (.*);
