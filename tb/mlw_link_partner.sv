module mlw_link_partner (
  input  logic        core_clk,
  input  logic [3:0]  tx_fclk,
  input  logic [39:0] tx0_data,
  input  logic        tx0_valid,
  input  logic [39:0] tx1_data,
  input  logic        tx1_valid,
  input  logic [39:0] tx2_data,
  input  logic        tx2_valid,
  input  logic [39:0] tx3_data,
  input  logic        tx3_valid,
  input  logic [1:0]  rx_fclk,
  output logic [19:0] rx0_data,
  output logic        rx0_valid,
  output logic [19:0] rx1_data,
  output logic        rx1_valid,
  input  logic        phy_link_up
);

  timeunit 1ns;
  timeprecision 1ps;

  import mlw_ref_pkg::*;
  import mlw_bench_pkg::*;

  // lane capture at the forwarded clock
  logic [40:0] lane0_sample = '0;
  logic [40:0] lane1_sample = '0;
  logic [40:0] lane2_sample = '0;
  logic [40:0] lane3_sample = '0;

  always @(posedge tx_fclk[0]) lane0_sample <= {tx0_valid, tx0_data};
  always @(posedge tx_fclk[1]) lane1_sample <= {tx1_valid, tx1_data};
  always @(posedge tx_fclk[2]) lane2_sample <= {tx2_valid, tx2_data};
  always @(posedge tx_fclk[3]) lane3_sample <= {tx3_valid, tx3_data};

  // the TX window is timed on the tx_fclk falling edge made by the launching core_clk edge
  // (multicycle 0 for setup, -1 for hold), so data and valid may change only at that edge
  realtime lane_fall [4] = '{default: -1.0};
  logic [40:0] lane_seen [4];

  always @(negedge tx_fclk[0]) lane_fall[0] = $realtime;
  always @(negedge tx_fclk[1]) lane_fall[1] = $realtime;
  always @(negedge tx_fclk[2]) lane_fall[2] = $realtime;
  always @(negedge tx_fclk[3]) lane_fall[3] = $realtime;

  task automatic check_lane_edge(int lane, logic [40:0] value);
    if (lane_fall[lane] >= 0.0 && !$isunknown(lane_seen[lane]) && value !== lane_seen[lane] &&
        $realtime != lane_fall[lane])
      report_error($sformatf("lane %0d data or valid changed at %0t, away from the tx_fclk falling edge at %0t",
        lane, $realtime, lane_fall[lane]));
    lane_seen[lane] = value;
  endtask

  always @({tx0_valid, tx0_data}) check_lane_edge(0, {tx0_valid, tx0_data});
  always @({tx1_valid, tx1_data}) check_lane_edge(1, {tx1_valid, tx1_data});
  always @({tx2_valid, tx2_data}) check_lane_edge(2, {tx2_valid, tx2_data});
  always @({tx3_valid, tx3_data}) check_lane_edge(3, {tx3_valid, tx3_data});

  // frame state
  int           frame_beat = 0;
  logic [159:0] header_beat = '0;
  logic [2047:0] line_bits = '0;
  int           lines_since_flush = 0;
  bit           flush_due = 0;
  bit           replay_window = 0;
  bit           last_line_batch = 0;
  int           last_line_queue = 0;
  logic [31:0]  last_line_batch_seq = '0;
  bit           last_tag_valid = 0;
  logic [11:0]  last_tag = '0;
  int           down_cycles = 0;
  int           flushes_in_hold = 0;
  int           replay_lines = 0;
  int           cut_frames = 0;
  int           reset_cycles = 0;
  int           run_cycles = 0;
  int           stale_bursts = 0;
  bit           latency_trace = 0;
  initial latency_trace = $test$plusargs("latency_trace");

  // newest completion that the block can have accepted, for the latency bound
  bit           newest_valid = 0;
  logic [11:0]  newest_tag = '0;
  realtime      newest_capture = 0;
  int           newest_walk = 0;

  // flush records, indexed by flush id
  longint       snapshot_store [$];
  int           snapshot_incarnation [$];
  bit           flush_has_batch [$];
  int           flush_queue [$];
  logic [31:0]  flush_batch_seq [$];
  logic [11:0]  flush_tag_of [$];
  logic [7:0]   flush_epoch_of [$];

  completion_t  lane_queue [2][$];

  initial begin
    rx0_valid = 0;
    rx1_valid = 0;
    rx0_data = '0;
    rx1_data = '0;
  end

  function automatic void schedule(int lane, completion_t item);
    int position;
    position = lane_queue[lane].size();
    for (int i = 0; i < lane_queue[lane].size(); i++)
      if (lane_queue[lane][i].due > item.due) begin
        position = i;
        break;
      end
    lane_queue[lane].insert(position, item);
  endfunction

  function automatic int pick_lane();
    if (lane_choice == 0 || lane_choice == 1)
      return lane_choice;
    return int'($urandom % 2);
  endfunction

  function automatic void forget_link_state();
    frame_beat = 0;
    strict_flush_order = 0;
    lines_since_flush = 0;
    flush_due = 0;
    last_line_batch = 0;
    last_tag_valid = 0;
    newest_valid = 0;
  endfunction

  // lines and flushes sent before the last core reset belong to an old image
  function automatic void core_reset_seen();
    forget_link_state();
    epoch_known = 0;
    replay_window = 0;
  endfunction

  function automatic void check_epoch(logic [7:0] epoch, string what);
    if (!epoch_known) begin
      partner_epoch = epoch;
      epoch_known = 1;
    end
    else if (epoch != partner_epoch)
      report_error($sformatf("%s carries epoch %0d, expected %0d", what, epoch, partner_epoch));
  endfunction

  function automatic void take_header(logic [159:0] beat);
    int queue;
    logic [31:0] line_seq;
    logic [31:0] address;
    logic [31:0] mask;
    queue = int'(beat[7:4]);
    line_seq = beat[63:32];
    check_epoch(beat[31:24], $sformatf("line header of queue %0d", queue));
    if (beat[23:18] != 0 || beat[159:96] != 0)
      report_error($sformatf("line header has reserved bits set: %h", beat));
    if (queue >= num_queues)
      report_error($sformatf("line header names queue %0d", queue));
    else begin
      mask = (ring_log2[queue] == 0) ? 32'h0 : ((32'h1 << ring_log2[queue]) - 1);
      address = ring_base[queue] + (line_seq & mask);
      if (beat[95:64] != address)
        report_error($sformatf("queue %0d line %0h partner address %h, expected %h",
                               queue, line_seq, beat[95:64], address));
    end
  endfunction

  function automatic void take_line();
    int queue;
    int fill;
    bit batch_end;
    bit replay;
    logic [31:0] line_seq;
    line_result_t result;

    queue = int'(header_beat[7:4]);
    fill = int'(header_beat[15:8]) + 1;
    batch_end = header_beat[16];
    replay = header_beat[17];
    line_seq = header_beat[63:32];
    frames_seen++;
    last_line_time = $realtime;
    if (queue >= num_queues)
      return;

    if (replay) begin
      replay_lines++;
      if (!replay_window)
        report_error($sformatf("queue %0d line %0h has the replay flag outside a replay", queue, line_seq));
    end
    else
      replay_window = 0;

    result = check_line(queue, line_seq, fill, batch_end, replay, line_bits);
    if (result.is_new)
      new_lines_seen++;

    // flush placement
    if (strict_flush_order) begin
      if (flush_due)
        report_error($sformatf("queue %0d line %0h sent where a flush was due", queue, line_seq));
      lines_since_flush++;
      if (batch_end || lines_since_flush >= 4)
        flush_due = 1;
    end
    last_line_batch = result.is_new && result.batch_end && !replay;
    last_line_queue = queue;
    last_line_batch_seq = result.batch_seq;
  endfunction

  function automatic void take_flush(logic [159:0] beat, realtime launch);
    logic [11:0] tag;
    completion_t item;
    int id;
    int lane;

    tag = beat[15:4];
    check_epoch(beat[31:24], $sformatf("flush %03h", tag));
    if (beat[23:16] != 0 || beat[159:32] != 0)
      report_error($sformatf("flush beat has reserved bits set: %h", beat));
    if (last_tag_valid && tag != last_tag + 12'd1)
      report_error($sformatf("flush tag %03h follows %03h", tag, last_tag));
    if (launch < no_flush_before)
      report_error($sformatf("flush %03h sent %0.1f ns before the guard may end", tag, no_flush_before - launch));
    if (strict_flush_order && !flush_due)
      report_error($sformatf("flush %03h sent after %0d lines with no batch end", tag, lines_since_flush));
    if (latency_trace)
      $display("flush %0.3f tag %03h epoch %0d batch %b queue %0d seq %0h", launch, tag, beat[31:24],
               last_line_batch, last_line_queue, last_line_batch_seq);
    last_tag = tag;
    last_tag_valid = 1;
    flushes_seen++;
    if (hold_completions)
      flushes_in_hold++;
    strict_flush_order = 1;
    lines_since_flush = 0;
    flush_due = 0;
    replay_window = 0;

    // snapshot of what the partner holds now
    id = flush_has_batch.size();
    for (int q = 0; q < QUEUE_IDS; q++)
      snapshot_store.push_back(held_offset[q]);
    snapshot_incarnation.push_back(incarnation);
    flush_has_batch.push_back(last_line_batch);
    flush_queue.push_back(last_line_queue);
    flush_batch_seq.push_back(last_line_batch_seq);
    flush_tag_of.push_back(tag);
    flush_epoch_of.push_back(beat[31:24]);
    last_line_batch = 0;

    // completion, and what the partner may do to it
    item.tag = tag;
    item.epoch = beat[31:24];
    item.flush_id = id;
    item.genuine = 1;
    item.due = launch + completion_delay * core_period;
    if (completion_jitter > 0)
      item.due += ($urandom % (completion_jitter + 1)) * core_period;
    lane = pick_lane();
    if (drop_percent > 0 && ($urandom % 100) < drop_percent)
      return;
    if (stale_percent > 0 && ($urandom % 100) < stale_percent) begin
      completion_t stale;
      stale = item;
      stale.genuine = 0;
      stale.epoch = item.epoch - 8'd1 - 8'($urandom % 3);
      stale.due = launch + (completion_delay / 2) * core_period;
      schedule(1 - lane, stale);
    end

    // copies with the epoch wrong in one bit, every bit on both lanes, ahead of the real one
    if (stale_burst_percent > 0 && flush_has_batch[id] && ($urandom % 100) < stale_burst_percent) begin
      stale_bursts++;
      for (int burst_lane = 0; burst_lane < 2; burst_lane++) begin
        int rotation;
        rotation = int'($urandom % 8);
        for (int k = 0; k < 8; k++) begin
          completion_t stale;
          stale = item;
          stale.genuine = 0;
          stale.epoch = item.epoch ^ (8'h01 << ((k + rotation) % 8));
          stale.due = launch + (completion_delay / 2) * core_period;
          schedule(burst_lane, stale);
        end
      end
    end
    schedule(lane, item);
    if (duplicate_percent > 0 && ($urandom % 100) < duplicate_percent) begin
      completion_t copy;
      copy = item;
      copy.due = item.due + (10 + $urandom % duplicate_delay) * core_period;
      schedule(pick_lane(), copy);
    end
  endfunction

  // beat assembly in core_clk
  always @(posedge core_clk) begin
    logic [159:0] beat;
    logic [3:0] valids;
    realtime launch;

    beat = {lane3_sample[39:0], lane2_sample[39:0], lane1_sample[39:0], lane0_sample[39:0]};
    valids = {lane3_sample[40], lane2_sample[40], lane1_sample[40], lane0_sample[40]};
    launch = $realtime - core_period;

    if (core_in_reset) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles > 4 && valids != 4'b0000)
        report_error($sformatf("TX valid %b during core reset", valids));
      if (frame_beat != 0)
        cut_frames++;
      core_reset_seen();
    end
    else begin
      reset_cycles = 0;
      run_cycles++;
    end

    if (!core_in_reset && run_cycles > 3) begin
      if ($isunknown(valids))
        report_error($sformatf("TX valid unknown: %b", valids));
      else if (valids != 4'b0000 && valids != 4'b1111)
        report_error($sformatf("TX lanes disagree on valid: %b", valids));
      else if (valids == 4'b0000 && beat != '0)
        report_error("TX data not zero while idle");

      if (!phy_link_up) begin
        down_cycles++;
        if (frame_beat != 0)
          cut_frames++;
        frame_beat = 0;
        if (valids[0] && down_cycles > 12)
          report_error("TX still sending 12 cycles after the link went down");
      end
      else begin
        down_cycles = 0;
        if (valids[0] === 1'b1) begin
          if ($isunknown(beat))
            report_error($sformatf("TX beat has unknown bits: %h", beat));
          if (frame_beat == 0) begin
            partner_in_frame = 0;
            case (beat[3:0])
              BEAT_LINE: begin
                header_beat = beat;
                take_header(beat);
                frame_beat = 1;
                partner_in_frame = 1;
              end
              BEAT_FLUSH:
                take_flush(beat, launch);
              default:
                report_error($sformatf("TX beat of unknown type %h outside a frame", beat[3:0]));
            endcase
          end
          else begin
            if (frame_beat == 13) begin
              line_bits[1920 +: 128] = beat[127:0];
              if (beat[159:128] != 0)
                report_error("last data beat of a frame has bits above 127 set");
              take_line();
              frame_beat = 0;
              partner_in_frame = 0;
            end
            else begin
              line_bits[160 * (frame_beat - 1) +: 160] = beat;
              frame_beat++;
            end
          end
        end
        else if (frame_beat != 0) begin
          report_error($sformatf("bubble in beat %0d of a frame", frame_beat));
          frame_beat = 0;
          partner_in_frame = 0;
        end
      end
    end
  end

  // link events
  always @(negedge phy_link_up) begin
    link_event_time = $realtime;
    if (latency_trace)
      $display("link down %0.3f", $realtime);
    if (!core_in_reset && $realtime > core_release_time + 10 * core_period && epoch_known)
      partner_epoch = partner_epoch + 8'd1;
    forget_link_state();
  end

  always @(posedge phy_link_up) begin
    link_event_time = $realtime;
    if (latency_trace)
      $display("link up %0.3f", $realtime);
    forget_link_state();
    replay_window = 1;
  end

  // completions on the RX lanes
  function automatic bit lane_delivers(int lane);
    if (lane_queue[lane].size() == 0)
      return 0;
    if (lane_queue[lane][0].due > $realtime || hold_completions)
      return 0;
    return phy_link_up || deliver_while_down;
  endfunction

  function automatic logic [19:0] deliver(int lane);
    completion_t item;
    int id;
    longint snapshot [QUEUE_IDS];
    realtime capture;
    item = lane_queue[lane].pop_front();
    completions_sent++;
    id = item.flush_id;
    capture = $realtime + rx_period[lane] * 1.5;
    if (latency_trace)
      $display("deliver %0.3f lane %0d tag %03h epoch %0d genuine %b partner epoch %0d", $realtime, lane, item.tag,
               item.epoch, item.genuine, partner_epoch);
    if (item.genuine) begin
      for (int q = 0; q < QUEUE_IDS; q++)
        snapshot[q] = snapshot_store[id * QUEUE_IDS + q];
      make_durable(snapshot, snapshot_incarnation[id]);
      if (snapshot_incarnation[id] == incarnation && item.epoch == partner_epoch && phy_link_up) begin
        logic [11:0] distance;
        bit timed;
        distance = item.tag - newest_tag;
        timed = newest_valid && distance == 12'd1
                && capture - newest_capture >= (QUIET_BEFORE + 2 * newest_walk) * core_period;
        note_later_completion(capture);
        if (latency_trace)
          $display("completion %0.3f lane %0d tag %03h epoch %0d capture %0.3f batch %b queue %0d seq %0h timed %b newest %b %03h walk %0d",
                   $realtime, lane, item.tag, item.epoch, capture, flush_has_batch[id], flush_queue[id],
                   flush_batch_seq[id], timed, newest_valid, newest_tag, newest_walk);
        if (flush_has_batch[id])
          note_completion(flush_queue[id], flush_batch_seq[id], capture, timed);
        if (!newest_valid || (distance != 0 && distance <= 12'd64)) begin
          newest_walk = newest_valid ? int'(distance) - 1 : 64;
          newest_tag = item.tag;
          newest_valid = 1;
          newest_capture = capture;
        end
      end
    end
    return {item.epoch, item.tag};
  endfunction

  always @(negedge rx_fclk[0]) begin
    if (lane_delivers(0)) begin
      rx0_data <= deliver(0);
      rx0_valid <= 1;
    end
    else begin
      rx0_data <= 20'($urandom);
      rx0_valid <= 0;
    end
  end

  always @(negedge rx_fclk[1]) begin
    if (lane_delivers(1)) begin
      rx1_data <= deliver(1);
      rx1_valid <= 1;
    end
    else begin
      rx1_data <= 20'($urandom);
      rx1_valid <= 0;
    end
  end

endmodule
