module mlw_crc32c (
  input  logic         clk,
  input  logic [127:0] data,
  input  logic         update,
  input  logic         restart,
  input  logic         finish,
  input  logic [3:0]   pad_bytes,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;

  // tap matrices, built at elaboration
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] bits, input int count);
    logic [31:0] next;
    logic feedback;
    next = state;
    for (int i = 0; i < count; i++) begin
      feedback = next[0] ^ bits[i];
      next = {1'b0, next[31:1]} ^ (feedback ? POLY : 32'h0);
    end
    return next;
  endfunction

  function automatic logic [31:0] retreat(input logic [31:0] state, input int count);
    logic [31:0] previous;
    logic feedback;
    previous = state;
    for (int i = 0; i < count; i++) begin
      feedback = previous[31];
      previous = {previous[30:0] ^ (feedback ? POLY[30:0] : 31'h0), feedback};
    end
    return previous;
  endfunction

  function automatic logic [31:0][127:0] data_taps();
    logic [31:0] response;
    data_taps = '0;
    for (int i = 0; i < 128; i++) begin
      response = advance(32'h0, 128'h1 << i, 128);
      for (int o = 0; o < 32; o++) begin
        data_taps[o][i] = response[o];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] state_taps(input int count, input logic backward);
    logic [31:0] response;
    state_taps = '0;
    for (int i = 0; i < 32; i++) begin
      response = backward ? retreat(32'h1 << i, count) : advance(32'h1 << i, 128'h0, count);
      for (int o = 0; o < 32; o++) begin
        state_taps[o][i] = response[o];
      end
    end
  endfunction

  function automatic logic [31:0] apply(input logic [31:0][31:0] taps, input logic [31:0] state);
    logic [31:0] result;
    for (int o = 0; o < 32; o++) begin
      result[o] = ^(taps[o] & state);
    end
    return result;
  endfunction

  localparam logic [31:0][127:0] DATA_TAPS = data_taps();
  localparam logic [31:0][31:0] BEAT_TAPS = state_taps(128, 1'b0);
  localparam logic [31:0] RESTART_STATE = advance(32'hFFFF_FFFF, 128'h0, 128);
  localparam logic [31:0][31:0] BACK_1 = state_taps(8, 1'b1);
  localparam logic [31:0][31:0] BACK_2 = state_taps(16, 1'b1);
  localparam logic [31:0][31:0] BACK_4 = state_taps(32, 1'b1);
  localparam logic [31:0][31:0] BACK_8 = state_taps(64, 1'b1);

  // data term, one stage ahead of the state
  logic [31:0] term;
  logic [31:0] term_next;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      term_next[o] = ^(DATA_TAPS[o] & data);
    end
  end

  always_ff @(posedge clk) begin
    term <= term_next;
  end

  // state over whole beats
  logic [31:0] state;

  always_ff @(posedge clk) begin
    if (update) begin
      state <= (restart ? RESTART_STATE : apply(BEAT_TAPS, state)) ^ term;
    end
  end

  // The last beat runs with its missing bytes as zeros. Zero bytes only advance
  // the state linearly, so stepping the state back over them gives the real CRC.
  logic [31:0] back_eight;
  logic [31:0] back_four;
  logic [31:0] partial;
  logic [1:0]  pad_low;
  logic [31:0] back_two;
  logic [31:0] back_one;

  assign back_eight = pad_bytes[3] ? apply(BACK_8, state) : state;
  assign back_four = pad_bytes[2] ? apply(BACK_4, back_eight) : back_eight;

  always_ff @(posedge clk) begin
    if (finish) begin
      partial <= back_four;
      pad_low <= pad_bytes[1:0];
    end
  end

  assign back_two = pad_low[1] ? apply(BACK_2, partial) : partial;
  assign back_one = pad_low[0] ? apply(BACK_1, back_two) : back_two;
  assign crc = ~back_one;

endmodule
