module mlw_append_driver (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [63:0]  desc,
  output logic [127:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  import mlw_ref_pkg::*;
  import mlw_bench_pkg::*;

  append_request_t current;
  bit              active = 0;
  int              beat = 0;
  int              beats = 0;
  int              length = 0;

  function automatic logic [127:0] beat_data(append_request_t request, int index, int size);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      int position;
      position = index * 16 + i;
      value[8*i +: 8] = (position < size) ? payload_byte(request.key, position) : 8'($urandom);
    end
    return value;
  endfunction

  bit trace = 0;

  initial begin
    trace = $test$plusargs("append_trace");
    valid = 0;
    desc = '0;
    data = '0;
    active = 0;
  end

  // the port is driven and ready read at the falling edge, half a cycle from the block's edge
  logic ready_seen = 0;
  bit   taken = 0;

  always @(negedge clk) begin

    // the beat driven at the last falling edge was taken at the rising edge between
    taken = valid && ready_seen === 1'b1 && !core_in_reset && active;
    if (taken) begin
      int bytes;
      if (beat == 0) begin
        bit accepted;
        accepted = accept_append(current.desc, current.key);
        if (trace)
          $display("append %0.1f queue %0d length %0d batch_end %b %s", $realtime, descriptor_queue(current.desc),
                   descriptor_length(current.desc), current.desc[13], accepted ? "accepted" : "rejected");
      end
      bytes = length - beat * 16;
      if (bytes > 16)
        bytes = 16;
      if (bytes > 0)
        payload_bytes += bytes;
      beats_accepted++;
      beat++;
      if (beat == beats)
        active = 0;
    end
    ready_seen = ready;

    if (core_in_reset) begin
      active = 0;
      valid = 0;
    end
    else begin
      if (!active && append_queue.size() > 0) begin
        current = append_queue.pop_front();
        active = 1;
        beat = 0;
        beats = append_beats(current.desc);
        length = descriptor_length(current.desc);
      end
      append_busy = active || append_queue.size() > 0;

      // a beat stays on the port until it is taken
      if (active && (taken || !valid)) begin
        if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
          valid = 0;
          desc = {$urandom, $urandom};
          data = {$urandom, $urandom, $urandom, $urandom};
        end
        else begin
          valid = 1;
          desc = (beat == 0) ? current.desc : {$urandom, $urandom};
          data = beat_data(current, beat, length);
        end
      end
      else if (!active)
        valid = 0;
    end
  end

endmodule
