package mlw_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mlw_ref_pkg::*;

  typedef struct {
    logic [63:0] desc;
    int unsigned key;
  } append_request_t;

  typedef struct {
    realtime     due;
    logic [11:0] tag;
    logic [7:0]  epoch;
    int          flush_id;
    bit          genuine;
  } completion_t;

  // clocks
  realtime core_period = 0.941;
  realtime core_high = 0.470;
  realtime fabric_period = 2.5;
  realtime rx_period [2] = '{0.937, 0.946};

  // reset state seen by every bench process
  bit core_in_reset = 1;
  bit fabric_in_reset = 1;
  realtime core_release_time = 0;

  // append stimulus
  append_request_t append_queue [$];
  int  gap_percent = 0;
  bit  append_busy = 0;
  longint payload_bytes = 0;
  longint beats_accepted = 0;
  int unsigned next_key = 1;

  // partner behaviour
  int  completion_delay = 2019;
  int  completion_jitter = 0;
  int  lane_choice = 2;
  bit  hold_completions = 0;
  int  drop_percent = 0;
  int  duplicate_percent = 0;
  int  duplicate_delay = 200;
  int  stale_percent = 0;
  int  stale_burst_percent = 0;
  bit  deliver_while_down = 0;
  logic [31:0] ring_base [16];
  logic [4:0]  ring_log2 [16];

  // partner observations
  int  frames_seen = 0;
  int  new_lines_seen = 0;
  int  flushes_seen = 0;
  int  completions_sent = 0;
  bit  partner_in_frame = 0;
  realtime last_line_time = 0;
  logic [7:0] partner_epoch = '0;
  bit  epoch_known = 0;
  bit  strict_flush_order = 1;
  realtime no_flush_before = 0;

  // commit latency
  typedef struct {
    int          queue;
    logic [31:0] seq;
    realtime     capture;
    bit          timed;
    int          incarnation;
  } latency_record_t;

  latency_record_t latency_pending [$];
  realtime worst_latency = 0;
  int  latency_samples = 0;
  int  latency_checked = 0;
  bit  latency_enable = 1;
  int  commit_reports = 0;
  realtime link_event_time = 0;

  // latency bound in core cycles, from one rx_fclk cycle after the capture edge to the launching edge
  localparam int LATENCY_CYCLES = 10;
  localparam int QUIET_BEFORE = 12;
  localparam int QUIET_AFTER = 12;

  function automatic int unsigned take_key();
    next_key++;
    return next_key;
  endfunction

  // completion of a flush that follows a batch-end line, captured at the RX pins
  function automatic void note_completion(int queue, logic [31:0] seq, realtime capture, bit timed);
    latency_record_t record;
    if (!seq_later(committed[queue], seq))
      return;
    record.queue = queue;
    record.seq = seq;
    record.capture = capture;
    record.timed = timed && (capture - link_event_time) > QUIET_BEFORE * core_period;
    record.incarnation = incarnation;
    latency_pending.push_back(record);
  endfunction

  // another completion close behind may merge with the pending one, so the bound is not applied
  function automatic void note_later_completion(realtime capture);
    foreach (latency_pending[i])
      if (capture - latency_pending[i].capture < QUIET_AFTER * core_period)
        latency_pending[i].timed = 0;
  endfunction

  // report on wc_commit, timed at the edge that launched it
  function automatic void note_commit(int queue, logic [31:0] seq, realtime report_time);
    int i;
    commit_reports++;
    i = 0;
    while (i < latency_pending.size()) begin
      if (latency_pending[i].queue == queue && latency_pending[i].seq == seq) begin
        realtime latency;
        latency = report_time - latency_pending[i].capture;
        if (latency_pending[i].timed)
          latency_checked++;
        if (latency_enable) begin
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
        end
        latency_pending.delete(i);
      end
      else if (latency_pending[i].queue == queue && seq_later(latency_pending[i].seq, seq))
        latency_pending.delete(i);
      else
        i++;
    end
  endfunction

  // own-queue reports still missing at the bound, judged at the edge given
  function automatic void check_latency(realtime edge_time);
    int i;
    i = 0;
    while (i < latency_pending.size()) begin
      latency_record_t record;
      record = latency_pending[i];
      if (record.incarnation != incarnation || !seq_later(committed[record.queue], record.seq)
          || link_event_time > record.capture - QUIET_BEFORE * core_period) begin
        latency_pending.delete(i);
        continue;
      end
      if (edge_time - record.capture > LATENCY_CYCLES * core_period + 0.001) begin
        if (record.timed) begin
          report_error($sformatf("queue %0d batch end %0h not reported %0d core cycles after its completion",
                                 record.queue, record.seq, LATENCY_CYCLES));
        end
        latency_pending.delete(i);
        continue;
      end
      i++;
    end
  endfunction

endpackage
