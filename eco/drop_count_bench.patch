--- a/model/mlw_ref_pkg.sv
+++ b/model/mlw_ref_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_LINK_STATUS = 12'h014;
   localparam logic [11:0] REG_REJECT_COUNT = 12'h018;
   localparam logic [11:0] REG_CONFIG = 12'h01C;
+  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
   localparam int QREG_RING_BASE = 0;
   localparam int QREG_RING_CONFIG = 4;
   localparam int QREG_NEXT_SEQ = 8;
@@ -171,6 +172,7 @@
       line_digest[q].delete();
       last_batch_seq[q] = 0;
     end
+    drop_reset();
   endfunction
 
   // append accepted at the port: returns 1 when it takes a sequence number
@@ -411,4 +413,441 @@
     return stream_total[queue] - stream_base[queue];
   endfunction
 
+  // DROP_COUNT prediction
+
+  // A beat is written into its lane's crossing FIFO one rx_fclk cycle after its capture
+  // edge, popped CROSSING_MIN to CROSSING_MAX core cycles after that write, and its drop is
+  // counted one or two cycles after the pop. Where the pops of two beats on different lanes
+  // may fall in either order, the beat whose fate depends on the order is judged unsure.
+  localparam int CROSSING_MIN = 1;
+  localparam int CROSSING_MAX = 5;
+  localparam int CROSSING_SPREAD = CROSSING_MAX - CROSSING_MIN;
+  localparam int LINK_SYNC_CYCLES = 4;
+  localparam int JUDGE_DELAY = CROSSING_MAX + CROSSING_SPREAD + LINK_SYNC_CYCLES + 2;
+  localparam realtime DROP_NEVER = 1.0e12;
+
+  localparam int CERTAIN_NO = 0;
+  localparam int CERTAIN_YES = 1;
+  localparam int UNSURE = 2;
+
+  typedef struct {
+    realtime     write_time;
+    int          lane;
+    int          lock_session;
+    logic [11:0] tag;
+    logic [7:0]  epoch;
+  } beat_seen_t;
+
+  typedef struct {
+    beat_seen_t beat;
+    bit         certain;
+  } passed_beat_t;
+
+  typedef struct {
+    realtime earliest;
+    realtime latest;
+    bit      certain;
+  } drop_record_t;
+
+  typedef struct {
+    realtime event_time;
+    bit      edge_seen;
+    bit      up;
+    int      epoch;
+    realtime guard_start;
+    bit      guard_over;
+  } link_event_t;
+
+  realtime      drop_period = 0.941;
+  bit           drop_in_reset = 1;
+  realtime      drop_release_time = 0;
+  realtime      lane_hold_until [2] = '{0.0, 0.0};
+  realtime      lane_unsure_until [2] = '{0.0, 0.0};
+  bit           drop_link_level = 0;
+  link_event_t  link_events [$];
+  int           drop_epoch = 0;
+  bit           drop_epoch_unsure = 0;
+  realtime      drop_guard_start = DROP_NEVER;
+  bit           drop_guard_over = 0;
+  bit           sent_valid [256];
+  logic [11:0]  sent_first [256];
+  logic [11:0]  sent_last [256];
+  int           sent_count [256];
+  bit           best_valid [256];
+  logic [11:0]  best_tag [256];
+  beat_seen_t   beats_pending [$];
+  passed_beat_t beats_passed [$];
+  drop_record_t drop_records [$];
+  bit           clear_seen = 0;
+  realtime      clear_start = 0;
+  realtime      clear_finish = 0;
+  longint       drops_certain = 0;
+  longint       drops_unsure = 0;
+  longint       beats_judged = 0;
+  longint       beats_lost = 0;
+
+  function automatic void drop_init(realtime period);
+    drop_period = period;
+  endfunction
+
+  function automatic void forget_epoch(int epoch);
+    int i;
+    sent_valid[epoch] = 0;
+    sent_count[epoch] = 0;
+    best_valid[epoch] = 0;
+    i = 0;
+    while (i < beats_passed.size()) begin
+      if (int'(beats_passed[i].beat.epoch) == epoch)
+        beats_passed.delete(i);
+      else
+        i++;
+    end
+  endfunction
+
+  function automatic void push_link_event(bit edge_seen);
+    link_event_t entry;
+    entry.event_time = $realtime;
+    entry.edge_seen = edge_seen;
+    entry.up = drop_link_level;
+    entry.epoch = drop_epoch;
+    entry.guard_start = drop_guard_start;
+    entry.guard_over = drop_guard_over;
+    link_events.push_back(entry);
+  endfunction
+
+  // core reset asserted: the count, the crossing FIFOs and the tracker state are cleared
+  function automatic void drop_reset();
+    drop_in_reset = 1;
+    beats_pending.delete();
+    beats_passed.delete();
+    drop_records.delete();
+    link_events.delete();
+    clear_seen = 0;
+    drop_epoch = 0;
+    drop_epoch_unsure = 0;
+    drop_guard_over = 0;
+    drop_guard_start = DROP_NEVER;
+    for (int epoch = 0; epoch < 256; epoch++)
+      forget_epoch(epoch);
+  endfunction
+
+  function automatic void drop_release();
+    drop_in_reset = 0;
+    drop_release_time = $realtime;
+    lane_hold_until = '{$realtime, $realtime};
+    drop_guard_start = drop_link_level ? $realtime : DROP_NEVER;
+    push_link_event(0);
+  endfunction
+
+  // phy_link_up changed at the pin
+  function automatic void drop_link(bit up);
+    if (up == drop_link_level)
+      return;
+    drop_link_level = up;
+    if (drop_in_reset)
+      return;
+    if (!up) begin
+      if ($realtime < drop_release_time + LINK_SYNC_CYCLES * drop_period)
+        drop_epoch_unsure = 1;
+      drop_epoch = (drop_epoch + 1) % 256;
+      forget_epoch(drop_epoch);
+      if (!drop_guard_over) begin
+        if (drop_guard_start != DROP_NEVER &&
+            $realtime > drop_guard_start + (GUARD_CYCLES + LINK_SYNC_CYCLES + 2) * drop_period)
+          drop_guard_over = 1;
+        else
+          drop_guard_start = DROP_NEVER;
+      end
+    end
+    else if (!drop_guard_over)
+      drop_guard_start = $realtime;
+    push_link_event(1);
+  endfunction
+
+  // an RX clock that stopped runs again; one stopped across a core reset held its lane in reset
+  function automatic void drop_lane_restart(int lane, realtime stopped_at);
+    if (stopped_at < drop_release_time)
+      lane_hold_until[lane] = $realtime;
+    lane_unsure_until[lane] = $realtime + LINK_SYNC_CYCLES * drop_period;
+  endfunction
+
+  // flush beat seen by the partner
+  function automatic void drop_flush(logic [11:0] tag, logic [7:0] epoch);
+    int index;
+    index = int'(epoch);
+    if (drop_in_reset)
+      return;
+    if (!sent_valid[index]) begin
+      sent_valid[index] = 1;
+      sent_first[index] = tag;
+      sent_count[index] = 0;
+    end
+    sent_last[index] = tag;
+    sent_count[index]++;
+  endfunction
+
+  // completion beat driven on a lane, written into the crossing FIFO at write_time
+  function automatic void drop_beat(int lane, logic [19:0] data, realtime write_time, int lock_session);
+    beat_seen_t beat;
+    int position;
+    if (drop_in_reset) begin
+      beats_lost++;
+      return;
+    end
+    beat.write_time = write_time;
+    beat.lane = lane;
+    beat.lock_session = lock_session;
+    beat.tag = data[11:0];
+    beat.epoch = data[19:12];
+    position = beats_pending.size();
+    for (int i = 0; i < beats_pending.size(); i++)
+      if (beats_pending[i].write_time > write_time) begin
+        position = i;
+        break;
+      end
+    beats_pending.insert(position, beat);
+  endfunction
+
+  function automatic int event_at(realtime when);
+    for (int i = link_events.size() - 1; i >= 0; i--)
+      if (link_events[i].event_time <= when)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic bit edge_between(realtime first, realtime last);
+    foreach (link_events[i])
+      if (link_events[i].edge_seen && link_events[i].event_time >= first && link_events[i].event_time <= last)
+        return 1;
+    return 0;
+  endfunction
+
+  // whether the beat reaches the commit tracker at all
+  function automatic int beat_present(beat_seen_t beat);
+    realtime write_time;
+    int index;
+    write_time = beat.write_time;
+    if (write_time < lane_hold_until[beat.lane])
+      return CERTAIN_NO;
+    if (write_time < lane_hold_until[beat.lane] + LINK_SYNC_CYCLES * drop_period ||
+        write_time < lane_unsure_until[beat.lane])
+      return UNSURE;
+    if (edge_between(write_time - (LINK_SYNC_CYCLES + 1) * drop_period, write_time + drop_period))
+      return UNSURE;
+    index = event_at(write_time);
+    if (index < 0 || !link_events[index].up)
+      return CERTAIN_NO;
+    return CERTAIN_YES;
+  endfunction
+
+  // link, guard, epoch and window, judged at the pop
+  function automatic int beat_qualifies(beat_seen_t beat);
+    realtime pop_first;
+    realtime pop_last;
+    realtime start;
+    int index;
+    int epoch;
+    logic [11:0] span;
+    logic [11:0] offset;
+    pop_first = beat.write_time + CROSSING_MIN * drop_period;
+    pop_last = beat.write_time + CROSSING_MAX * drop_period;
+    if (drop_epoch_unsure)
+      return UNSURE;
+    if (edge_between(beat.write_time - (LINK_SYNC_CYCLES + 1) * drop_period, pop_last + drop_period))
+      return UNSURE;
+    index = event_at(beat.write_time);
+    if (index < 0 || !link_events[index].up)
+      return CERTAIN_NO;
+    if (!link_events[index].guard_over) begin
+      start = link_events[index].guard_start;
+      if (start == DROP_NEVER || pop_last < start + (GUARD_CYCLES - 2) * drop_period)
+        return CERTAIN_NO;
+      if (pop_first < start + (GUARD_CYCLES + LINK_SYNC_CYCLES + 2) * drop_period)
+        return UNSURE;
+    end
+    epoch = link_events[index].epoch;
+    if (int'(beat.epoch) != epoch || !sent_valid[epoch])
+      return CERTAIN_NO;
+    if (sent_count[epoch] < 4096) begin
+      span = sent_last[epoch] - sent_first[epoch];
+      offset = beat.tag - sent_first[epoch];
+      if (offset > span)
+        return (offset - span <= 12'd4) ? UNSURE : CERTAIN_NO;
+    end
+    return CERTAIN_YES;
+  endfunction
+
+  function automatic bit tag_newer(logic [11:0] b, logic [11:0] a);
+    logic [11:0] distance;
+    distance = b - a;
+    return (distance != 12'd0) && !distance[11];
+  endfunction
+
+  // pop order of a against b: -1 before, 0 same cycle, 1 after, 2 either. Beats of one lane
+  // keep their order. On one shared RX clock, beats written in one rx_fclk cycle are popped in
+  // one core cycle, because the two lanes are the same circuit.
+  function automatic int pop_order(beat_seen_t a, beat_seen_t b);
+    realtime gap;
+    gap = b.write_time - a.write_time;
+    if (a.lane == b.lane)
+      return (gap > 0.0) ? -1 : 1;
+    if (a.lock_session != 0 && a.lock_session == b.lock_session) begin
+      if (gap > drop_period / 2.0)
+        return -1;
+      if (gap < -drop_period / 2.0)
+        return 1;
+      return 0;
+    end
+    if (gap > (CROSSING_SPREAD + 1) * drop_period)
+      return -1;
+    if (gap < -(CROSSING_SPREAD + 1) * drop_period)
+      return 1;
+    return 2;
+  endfunction
+
+  // passes that lie before every beat still to be judged keep only the newest tag
+  function automatic void fold_passed(realtime write_time);
+    int i;
+    i = 0;
+    while (i < beats_passed.size()) begin
+      passed_beat_t entry;
+      int epoch;
+      entry = beats_passed[i];
+      epoch = int'(entry.beat.epoch);
+      if (entry.beat.write_time < write_time - (CROSSING_SPREAD + 2) * drop_period) begin
+        if (entry.certain) begin
+          if (!best_valid[epoch] || tag_newer(entry.beat.tag, best_tag[epoch])) begin
+            best_valid[epoch] = 1;
+            best_tag[epoch] = entry.beat.tag;
+          end
+          beats_passed.delete(i);
+          continue;
+        end
+        if (best_valid[epoch] && !tag_newer(entry.beat.tag, best_tag[epoch])) begin
+          beats_passed.delete(i);
+          continue;
+        end
+      end
+      i++;
+    end
+  endfunction
+
+  // A beat that passes is dropped when a beat with the same or a newer tag passed in an
+  // earlier cycle, since the candidate, the engine or flush_head then holds that tag.
+  function automatic void judge_beat(beat_seen_t beat);
+    int present;
+    int qualifies;
+    int against;
+    int dropped;
+    int epoch;
+    present = beat_present(beat);
+    beats_judged++;
+    if (present == CERTAIN_NO) begin
+      beats_lost++;
+      return;
+    end
+    qualifies = beat_qualifies(beat);
+    epoch = int'(beat.epoch);
+    fold_passed(beat.write_time);
+
+    against = CERTAIN_YES;
+    if (qualifies != CERTAIN_NO) begin
+      if (best_valid[epoch] && !tag_newer(beat.tag, best_tag[epoch]))
+        against = CERTAIN_NO;
+      foreach (beats_passed[i]) begin
+        int order;
+        if (against == CERTAIN_NO)
+          break;
+        if (beats_passed[i].beat.epoch != beat.epoch || tag_newer(beat.tag, beats_passed[i].beat.tag))
+          continue;
+        order = pop_order(beats_passed[i].beat, beat);
+        if (order == -1 && beats_passed[i].certain)
+          against = CERTAIN_NO;
+        else if (order == -1 || order == 2)
+          against = UNSURE;
+      end
+      foreach (beats_pending[i]) begin
+        int order;
+        if (against == CERTAIN_NO || beats_pending[i].write_time > beat.write_time + (CROSSING_SPREAD + 2) * drop_period)
+          break;
+        if (beats_pending[i].epoch != beat.epoch || tag_newer(beat.tag, beats_pending[i].tag))
+          continue;
+        order = pop_order(beats_pending[i], beat);
+        if ((order == -1 || order == 2) && beat_present(beats_pending[i]) != CERTAIN_NO &&
+            beat_qualifies(beats_pending[i]) != CERTAIN_NO)
+          against = UNSURE;
+      end
+    end
+
+    if (qualifies == CERTAIN_NO || against == CERTAIN_NO)
+      dropped = CERTAIN_YES;
+    else if (qualifies == CERTAIN_YES && against == CERTAIN_YES)
+      dropped = CERTAIN_NO;
+    else
+      dropped = UNSURE;
+
+    if (dropped != CERTAIN_NO) begin
+      drop_record_t record;
+      record.earliest = beat.write_time + (CROSSING_MIN + 1) * drop_period;
+      record.latest = beat.write_time + (CROSSING_MAX + 2) * drop_period;
+      record.certain = (dropped == CERTAIN_YES) && (present == CERTAIN_YES);
+      drop_records.push_back(record);
+      if (record.certain)
+        drops_certain++;
+      else
+        drops_unsure++;
+    end
+    if (dropped != CERTAIN_YES) begin
+      passed_beat_t entry;
+      entry.beat = beat;
+      entry.certain = (dropped == CERTAIN_NO) && (present == CERTAIN_YES);
+      beats_passed.push_back(entry);
+    end
+  endfunction
+
+  // judge every beat whose pop and link neighbourhood have passed, once per core cycle
+  function automatic void drop_tick();
+    while (beats_pending.size() > 0 && beats_pending[0].write_time + JUDGE_DELAY * drop_period < $realtime) begin
+      beat_seen_t beat;
+      beat = beats_pending.pop_front();
+      judge_beat(beat);
+    end
+  endfunction
+
+  // a clearing write performed in some core cycle between start and finish
+  function automatic void drop_cleared(realtime start, realtime finish);
+    int i;
+    clear_seen = 1;
+    clear_start = start;
+    clear_finish = finish;
+    i = 0;
+    while (i < drop_records.size()) begin
+      if (drop_records[i].latest < start)
+        drop_records.delete(i);
+      else
+        i++;
+    end
+  endfunction
+
+  // the count that a read between start and finish can return
+  function automatic void drop_bounds(realtime start, realtime finish, output longint low, output longint high);
+    low = 0;
+    high = 0;
+    foreach (drop_records[i]) begin
+      drop_record_t record;
+      record = drop_records[i];
+      if (record.certain && (!clear_seen || record.earliest > clear_finish) && record.latest < start)
+        low++;
+      if ((!clear_seen || record.latest > clear_start) && record.earliest < finish)
+        high++;
+    end
+    foreach (beats_pending[i])
+      if (beats_pending[i].write_time + (CROSSING_MIN + 1) * drop_period < finish)
+        high++;
+    if (low > 64'hFFFF_FFFF)
+      low = 64'hFFFF_FFFF;
+    if (high > 64'hFFFF_FFFF)
+      high = 64'hFFFF_FFFF;
+  endfunction
+
 endpackage
--- a/tb/mlw_bench_pkg.sv
+++ b/tb/mlw_bench_pkg.sv
@@ -23,6 +23,7 @@
   realtime core_high = 0.470;
   realtime fabric_period = 2.5;
   realtime rx_period [2] = '{0.937, 0.946};
+  int      rx_lock_session = 0;
 
   // reset state seen by every bench process
   bit core_in_reset = 1;
--- a/tb/mlw_link_partner.sv
+++ b/tb/mlw_link_partner.sv
@@ -217,6 +217,7 @@
     int lane;
 
     tag = beat[15:4];
+    drop_flush(tag, beat[31:24]);
     check_epoch(beat[31:24], $sformatf("flush %03h", tag));
     if (beat[23:16] != 0 || beat[159:32] != 0)
       report_error($sformatf("flush beat has reserved bits set: %h", beat));
@@ -416,6 +417,7 @@
     completions_sent++;
     id = item.flush_id;
     capture = $realtime + rx_period[lane] * 1.5;
+    drop_beat(lane, {item.epoch, item.tag}, capture, rx_lock_session);
     if (latency_trace)
       $display("deliver %0.3f lane %0d tag %03h epoch %0d genuine %b partner epoch %0d", $realtime, lane, item.tag,
                item.epoch, item.genuine, partner_epoch);
@@ -447,7 +449,50 @@
     return {item.epoch, item.tag};
   endfunction
 
+  // directed completions, driven from the next falling edge of the lane's clock
+  function automatic void send_beat(int lane, logic [11:0] tag, logic [7:0] epoch);
+    completion_t item;
+    item.tag = tag;
+    item.epoch = epoch;
+    item.flush_id = -1;
+    item.genuine = 0;
+    item.due = $realtime;
+    schedule(lane, item);
+  endfunction
+
+  function automatic void send_stream(int lane, int count, logic [7:0] epoch);
+    for (int i = 0; i < count; i++)
+      send_beat(lane, 12'($urandom), epoch);
+  endfunction
+
+  function automatic void complete_flush(int id, int lane);
+    completion_t item;
+    item.tag = flush_tag_of[id];
+    item.epoch = flush_epoch_of[id];
+    item.flush_id = id;
+    item.genuine = 1;
+    item.due = $realtime;
+    schedule(lane, item);
+  endfunction
+
+  function automatic int flushes_recorded();
+    return flush_tag_of.size();
+  endfunction
+
+  always @(posedge core_clk)
+    drop_tick();
+
+  // a lane clock that stood still for a while
+  realtime lane_edge_time [2] = '{0.0, 0.0};
+
+  function automatic void note_lane_edge(int lane);
+    if (lane_edge_time[lane] > 0.0 && $realtime - lane_edge_time[lane] > 3.0 * rx_period[lane])
+      drop_lane_restart(lane, lane_edge_time[lane]);
+    lane_edge_time[lane] = $realtime;
+  endfunction
+
   always @(negedge rx_fclk[0]) begin
+    note_lane_edge(0);
     if (lane_delivers(0)) begin
       rx0_data <= deliver(0);
       rx0_valid <= 1;
@@ -459,6 +504,7 @@
   end
 
   always @(negedge rx_fclk[1]) begin
+    note_lane_edge(1);
     if (lane_delivers(1)) begin
       rx1_data <= deliver(1);
       rx1_valid <= 1;
--- a/tb/mlw_regs_core_tb.sv
+++ b/tb/mlw_regs_core_tb.sv
@@ -0,0 +1,317 @@
+`timescale 1ns/1ps
+
+module mlw_regs_core_tb;
+
+  localparam int NUM_QUEUES = 9;
+  localparam logic [3:0] REGISTER_REJECT_COUNT = 4'h2;
+  localparam logic [3:0] REGISTER_DROP_COUNT = 4'h4;
+
+  logic        clk = 0;
+  logic        rst_n = 0;
+  logic        fabric_ready = 0;
+  logic        request_toggle = 0;
+  logic [3:0]  request_register = '0;
+  logic [3:0]  request_queue = '0;
+  logic        request_write = 0;
+  logic [31:0] request_wdata = '0;
+  logic [1:0]  completion_drop = '0;
+  logic        acknowledge_toggle;
+  logic        response_error;
+  logic [31:0] response_data;
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [NUM_QUEUES-1:0] queue_enable;
+  logic        seq_write;
+  logic [3:0]  seq_write_queue;
+  logic [31:0] seq_write_value;
+  logic        line_seq_write;
+  logic [3:0]  line_seq_write_queue;
+  logic [31:0] line_seq_write_value;
+  logic        desc_access;
+  logic        desc_access_write;
+  logic [3:0]  desc_access_queue;
+  logic        desc_access_word;
+  logic [31:0] desc_access_wdata;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  mlw_regs_core #(
+    .NUM_QUEUES (NUM_QUEUES)
+  ) dut (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .fabric_ready         (fabric_ready),
+    .request_toggle       (request_toggle),
+    .request_register     (request_register),
+    .request_queue        (request_queue),
+    .request_write        (request_write),
+    .request_wdata        (request_wdata),
+    .acknowledge_toggle   (acknowledge_toggle),
+    .response_error       (response_error),
+    .response_data        (response_data),
+    .queue_enable         (queue_enable),
+    .link_up              (1'b1),
+    .replaying            (1'b0),
+    .guard_active         (1'b0),
+    .epoch                (8'd0),
+    .retained_lines       (8'd0),
+    .append_reject        (1'b0),
+    .completion_drop      (completion_drop),
+    .next_seq             ('0),
+    .next_line_seq        ('0),
+    .committed_seq        ('0),
+    .seq_write            (seq_write),
+    .seq_write_queue      (seq_write_queue),
+    .seq_write_value      (seq_write_value),
+    .line_seq_write       (line_seq_write),
+    .line_seq_write_queue (line_seq_write_queue),
+    .line_seq_write_value (line_seq_write_value),
+    .desc_access          (desc_access),
+    .desc_access_write    (desc_access_write),
+    .desc_access_queue    (desc_access_queue),
+    .desc_access_word     (desc_access_word),
+    .desc_access_wdata    (desc_access_wdata),
+    .desc_access_done     (1'b0),
+    .desc_access_rdata    (32'd0)
+  );
+
+  always #0.5 clk = ~clk;
+
+  bit saturate = 0;
+  int errors = 0;
+  int checks = 0;
+  int clear_patterns [4] = '{0, 0, 0, 0};
+
+  task automatic fail(string text);
+    errors++;
+    if (errors < 20)
+      $display("ERROR %0.1f ns: %s", $realtime, text);
+  endtask
+
+  // Reference count, updated at every rising edge. The register core takes a clearing write
+  // at the edge where it toggles the acknowledge, and a read returns the count before that edge.
+  longint     expected = 0;
+  longint     expected_before = 0;
+  logic [1:0] drops_seen;
+  bit         acknowledge_seen = 0;
+  bit         clear_open = 0;
+  bit         read_open = 0;
+  logic [31:0] read_value;
+  bit         read_done = 0;
+
+  always @(posedge clk) begin
+    drops_seen = completion_drop;
+    #0.1;
+    expected_before = expected;
+    if (!rst_n) begin
+      expected = 0;
+    end
+    else if (acknowledge_toggle != acknowledge_seen && clear_open) begin
+      expected = longint'(drops_seen[0]) + longint'(drops_seen[1]);
+      clear_patterns[drops_seen]++;
+    end
+    else begin
+      expected = expected + longint'(drops_seen[0]) + longint'(drops_seen[1]);
+      if (expected > 64'hFFFF_FFFF)
+        expected = 64'hFFFF_FFFF;
+    end
+    if (acknowledge_toggle != acknowledge_seen && read_open) begin
+      read_value = response_data;
+      read_done = 1;
+      if (response_error)
+        fail("DROP_COUNT read answered with an error");
+      checks++;
+      if (longint'(response_data) != expected_before)
+        fail($sformatf("DROP_COUNT read %0d, expected %0d", response_data, expected_before));
+    end
+    if (acknowledge_toggle != acknowledge_seen && clear_open && response_error)
+      fail("DROP_COUNT write answered with an error");
+    acknowledge_seen = acknowledge_toggle;
+  end
+
+  // one request through the handshake, fields held until the acknowledge
+  task automatic request(bit write, logic [3:0] register, logic [31:0] wdata);
+    @(negedge clk);
+    request_register = register;
+    request_write = write;
+    request_wdata = wdata;
+    clear_open = write && register == REGISTER_DROP_COUNT;
+    read_open = !write && register == REGISTER_DROP_COUNT;
+    read_done = 0;
+    request_toggle = !request_toggle;
+    wait (acknowledge_seen == request_toggle);
+    @(negedge clk);
+    clear_open = 0;
+    read_open = 0;
+  endtask
+
+  task automatic expect_count(string where);
+    int before_checks;
+    before_checks = checks;
+    request(0, REGISTER_DROP_COUNT, 32'h0);
+    if (checks == before_checks)
+      fail($sformatf("%s: no DROP_COUNT read completed", where));
+  endtask
+
+  // drop pattern driven at the falling edge
+  int drop_mode = 0;
+
+  always @(negedge clk) begin
+    case (drop_mode)
+      0: completion_drop = 2'b00;
+      1: completion_drop = 2'b01;
+      2: completion_drop = 2'b10;
+      3: completion_drop = 2'b11;
+      default: completion_drop = 2'($urandom);
+    endcase
+  end
+
+  task automatic cycles(int count);
+    repeat (count) @(posedge clk);
+  endtask
+
+  initial begin
+    int seed;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    saturate = $test$plusargs("saturate");
+    void'($urandom(seed));
+
+    // reset, then the handshake's fabric half
+    cycles(4);
+    rst_n = 1;
+    cycles(2);
+    fabric_ready = 1;
+    cycles(4);
+    expect_count("after reset");
+
+    // each lane alone, both together, and reads during drops
+    for (int mode = 1; mode <= 3; mode++) begin
+      drop_mode = mode;
+      cycles(7);
+      expect_count($sformatf("during drops of pattern %0d", mode));
+      drop_mode = 0;
+      cycles(3);
+      expect_count($sformatf("after drops of pattern %0d", mode));
+    end
+
+    // clears with each drop pattern in the clearing cycle, then random ones
+    for (int mode = 0; mode <= 3; mode++) begin
+      drop_mode = mode;
+      request(1, REGISTER_DROP_COUNT, $urandom);
+      drop_mode = 0;
+      cycles(2);
+      expect_count($sformatf("after a clear with drop pattern %0d", mode));
+    end
+    drop_mode = 4;
+    for (int i = 0; i < 200; i++) begin
+      cycles($urandom % 5);
+      if ($urandom % 3 == 0)
+        request(1, REGISTER_DROP_COUNT, $urandom);
+      else
+        expect_count("random drops");
+    end
+
+    // a write to another counter does not clear
+    request(1, REGISTER_REJECT_COUNT, 32'h0);
+    expect_count("after a REJECT_COUNT write");
+
+    // the fabric half in reset leaves the count and goes on counting
+    drop_mode = 3;
+    @(negedge clk);
+    fabric_ready = 0;
+    request_toggle = 0;
+    cycles(6);
+    @(negedge clk);
+    fabric_ready = 1;
+    drop_mode = 0;
+    cycles(2);
+    expect_count("after the fabric half was in reset");
+
+    // core reset clears, and the first read after it returns 0
+    drop_mode = 3;
+    cycles(3);
+    @(negedge clk);
+    rst_n = 0;
+    request_toggle = 0;
+    drop_mode = 0;
+    cycles(3);
+    @(negedge clk);
+    rst_n = 1;
+    expect_count("first read after the core reset");
+    if (read_value !== 32'h0)
+      fail("first read after the core reset is not 0");
+
+    // Saturation by drops alone, on request (+saturate): two drops a cycle for 2^31 cycles. The
+    // count is read past bit 31, at 0xFFFFFFFE, after two more drops, and held at 0xFFFFFFFF by
+    // further drops. The wait on the count stops the run exactly, and the cycles ahead of it keep
+    // the run near the speed of a plain clock loop.
+    if (saturate) begin
+      drop_mode = 0;
+      request(1, REGISTER_DROP_COUNT, 32'h0);
+      expect_count("cleared before the saturation run");
+      drop_mode = 3;
+      cycles(int'((64'h8000_0010 - expected) / 2) - 2);
+      wait (expected >= 64'h8000_0010);
+      drop_mode = 0;
+      cycles(2);
+      expect_count("past bit 31");
+      drop_mode = 3;
+      cycles(int'((64'hFFFF_FFFE - expected) / 2) - 2);
+      wait (expected >= 64'hFFFF_FFFE);
+      drop_mode = 0;
+      cycles(2);
+      expect_count("at 0xFFFFFFFE");
+      if (expected != 64'hFFFF_FFFE)
+        fail("the saturation run did not stop at 0xFFFFFFFE");
+      @(posedge clk);
+      #0.2;
+      drop_mode = 3;
+      @(posedge clk);
+      #0.2;
+      drop_mode = 0;
+      cycles(2);
+      expect_count("0xFFFFFFFE plus two drops");
+      if (expected != 64'hFFFF_FFFF)
+        fail("two drops at 0xFFFFFFFE did not reach 0xFFFFFFFF");
+      drop_mode = 3;
+      cycles(5);
+      drop_mode = 1;
+      cycles(5);
+      drop_mode = 0;
+      cycles(2);
+      expect_count("drops at 0xFFFFFFFF");
+      if (expected != 64'hFFFF_FFFF)
+        fail("the saturation run did not reach 0xFFFFFFFF");
+      drop_mode = 2;
+      request(1, REGISTER_DROP_COUNT, 32'h0);
+      drop_mode = 0;
+      cycles(2);
+      expect_count("clear at 0xFFFFFFFF");
+    end
+
+    for (int mode = 0; mode < 4; mode++)
+      if (clear_patterns[mode] == 0)
+        fail($sformatf("no clear met drop pattern %0d", mode));
+    $display("unit: %0d DROP_COUNT reads checked exactly; clears met drop patterns 00 %0d, 01 %0d, 10 %0d, 11 %0d times",
+             checks, clear_patterns[0], clear_patterns[1], clear_patterns[2], clear_patterns[3]);
+    if (saturate)
+      $display("unit: saturation at 0xFFFFFFFF checked exactly after 2^31 cycles of two drops");
+    else
+      $display("unit: saturation at 0xFFFFFFFF is checked by the +saturate run and shown by the property proof (make formal-drop)");
+    if (errors == 0)
+      $display("UNIT PASS");
+    else
+      $display("UNIT FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #100000;
+    if ($test$plusargs("saturate"))
+      #3.0e9;
+    fail("watchdog");
+    $display("UNIT FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
--- a/tb/mlw_tb.sv
+++ b/tb/mlw_tb.sv
@@ -6,6 +6,7 @@
   import mlw_bench_pkg::*;
 
   localparam realtime NEVER = 1.0e12;
+  localparam realtime RX_LOCK_DELAY = 0.3;
 
   // clocks and resets
   logic        core_clk = 0;
@@ -15,6 +16,7 @@
   logic        fabric_rst_n = 0;
   logic        phy_link_up = 0;
   bit          rx_clock_run [2] = '{1, 1};
+  bit          rx_locked = 0;
   bit          clocks_on = 0;
   realtime     core_low = 0;
   realtime     rx_phase [2];
@@ -173,8 +175,15 @@
     wait (clocks_on);
     #(rx_phase[0]);
     forever begin
-      rx_fclk[0] = rx_clock_run[0] ? ~rx_fclk[0] : 1'b0;
-      #(rx_period[0] / 2);
+      if (rx_locked) begin
+        @(core_clk);
+        #(RX_LOCK_DELAY);
+        rx_fclk[0] = rx_clock_run[0] & core_clk;
+      end
+      else begin
+        rx_fclk[0] = rx_clock_run[0] ? ~rx_fclk[0] : 1'b0;
+        #(rx_period[0] / 2);
+      end
     end
   end
 
@@ -182,8 +191,15 @@
     wait (clocks_on);
     #(rx_phase[1]);
     forever begin
-      rx_fclk[1] = rx_clock_run[1] ? ~rx_fclk[1] : 1'b0;
-      #(rx_period[1] / 2);
+      if (rx_locked) begin
+        @(core_clk);
+        #(RX_LOCK_DELAY);
+        rx_fclk[1] = rx_clock_run[1] & core_clk;
+      end
+      else begin
+        rx_fclk[1] = rx_clock_run[1] ? ~rx_fclk[1] : 1'b0;
+        #(rx_period[1] / 2);
+      end
     end
   end
 
@@ -201,12 +217,26 @@
     repeat (count) @(posedge fabric_clk);
   endtask
 
+  // DROP_COUNT read counts, ahead of the summary that prints them
+  int          drop_reads = 0;
+  int          drop_exact = 0;
+  longint      drop_widest = 0;
+  logic [31:0] drop_last = '0;
+  int          drop_cases = 0;
+
   task automatic finish_run();
     $display("bench: test %s seed %0d, %0d appends, %0d payload bytes, %0d new lines, %0d frames, %0d flushes",
              test_name, seed, accepted_appends, accepted_payload, new_lines_seen, frames_seen, flushes_seen);
     $display("bench: %0d completions sent, %0d commit reports, %0d replayed lines, %0d cut frames, %0.1f us",
              completions_sent, commit_reports, u_partner.replay_lines, u_partner.cut_frames, $realtime / 1000.0);
     $display("bench: %0d commits held to the latency bound, %0d stale bursts", latency_checked, u_partner.stale_bursts);
+    $display("bench: DROP_COUNT read %0d times against the model, %0d exact and %0d bounded (widest bound %0d); %0d beats judged, %0d drops known, %0d unsure, %0d beats never reached the tracker",
+             drop_reads, drop_exact, drop_reads - drop_exact, drop_widest, beats_judged, drops_certain, drops_unsure,
+             beats_lost);
+    if (drop_cases > 0)
+      $display("bench: DROP_COUNT %0d directed cases checked exactly, against the model and against the drops that each case must add",
+               drop_cases);
+    $display("bench: DROP_COUNT saturation at 0xFFFFFFFF is shown by the property proof (make formal-drop), not by this bench");
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -247,6 +277,7 @@
         guard_start = $realtime;
     end
     phy_link_up = up;
+    drop_link(up);
     guard_update();
   endtask
 
@@ -265,6 +296,7 @@
     core_rst_n = 1;
     core_in_reset = 0;
     core_release_time = $realtime;
+    drop_release();
     guard_restart();
   endtask
 
@@ -321,6 +353,91 @@
     report_error("FABRIC_STATUS core_ready never rose");
   endtask
 
+  // DROP_COUNT against the model
+  task automatic settle_drops();
+    cycles(JUDGE_DELAY + 2);
+  endtask
+
+  // The read is exact when the model knows every drop, and otherwise held within the counts
+  // that any order of the unsure pops and any cycle of the transfer can give.
+  task automatic check_drop_count(string where, output logic [31:0] value, output longint low, output longint high);
+    realtime start;
+    realtime finish;
+    bit exact;
+    bit error;
+    start = $realtime;
+    u_ahb.read(REG_DROP_COUNT, value, error);
+    finish = $realtime;
+    low = 0;
+    high = 0;
+    if (error) begin
+      report_error($sformatf("%s: DROP_COUNT read got ERROR", where));
+      return;
+    end
+    settle_drops();
+    drop_bounds(start, finish, low, high);
+    drop_reads++;
+    exact = low == high;
+    if (exact)
+      drop_exact++;
+    else if (high - low > drop_widest)
+      drop_widest = high - low;
+    if (longint'(value) < low || longint'(value) > high) begin
+      if (exact)
+        report_error($sformatf("%s: DROP_COUNT reads %0d, the model expects %0d", where, value, low));
+      else
+        report_error($sformatf("%s: DROP_COUNT reads %0d, the model allows %0d to %0d", where, value, low, high));
+    end
+  endtask
+
+  task automatic check_drops(string where);
+    logic [31:0] value;
+    longint low;
+    longint high;
+    check_drop_count(where, value, low, high);
+  endtask
+
+  // one directed case: the model must know the count, and the count must rise by the case's drops
+  task automatic drop_step(string where, int added);
+    logic [31:0] value;
+    longint low;
+    longint high;
+    cycles(30);
+    drop_cases++;
+    check_drop_count(where, value, low, high);
+    if (low != high)
+      report_error($sformatf("%s: the model cannot tell the drop count exactly", where));
+    if (value != drop_last + 32'(added))
+      report_error($sformatf("%s: DROP_COUNT rose by %0d, expected %0d", where, value - drop_last, added));
+    drop_last = value;
+  endtask
+
+  task automatic clear_drop_count(logic [31:0] value);
+    realtime start;
+    start = $realtime;
+    reg_write(REG_DROP_COUNT, value);
+    drop_cleared(start, $realtime);
+    drop_last = '0;
+  endtask
+
+  // both RX lanes on core_clk delayed, so that beats sent in one cycle cross in one cycle
+  int      lock_sessions = 0;
+  realtime rx_period_own [2];
+
+  task automatic lock_rx_lanes(bit lock);
+    rx_lock_session = 0;
+    rx_locked = lock;
+    if (lock)
+      rx_period = '{core_period, core_period};
+    else
+      rx_period = rx_period_own;
+    cycles(8);
+    if (lock) begin
+      lock_sessions++;
+      rx_lock_session = lock_sessions;
+    end
+  endtask
+
   // queues
   logic [15:0] enable_mask = '0;
 
@@ -416,6 +533,7 @@
         reg_expect(queue_reg(q, QREG_NEXT_LINE_SEQ), expected_line_seq(q));
     end
     reg_expect(REG_REJECT_COUNT, reject_count);
+    check_drops("queue registers");
   endtask
 
   // guard end, seen by time and in LINK_STATUS
@@ -491,6 +609,8 @@
     core_in_reset = 1;
     fabric_in_reset = 1;
     phy_link_up = 1;
+    drop_init(core_period);
+    drop_link(1);
     clocks_on = 1;
     #(core_reset_min + 20.0);
     fabric_reset_release();
@@ -588,6 +708,7 @@
         push_append($urandom % active, random_length(), ($urandom % 100) < 12);
     end
     wait_appends_sent();
+    check_drops("random traffic");
     final_batches(mask);
     wait_committed(30000);
     for (int q = 0; q < active; q++)
@@ -645,6 +766,7 @@
       report_error($sformatf("%s: LINK_STATUS epoch %0d, partner expects %0d", where, value[15:8], partner_epoch));
     if (value[23:16] > 128 || value[31:24] != 0 || value[7:3] != 0)
       report_error($sformatf("%s: LINK_STATUS %08h out of range", where, value));
+    check_drops(where);
   endtask
 
   task automatic drop_link_in_frame(int down_cycles);
@@ -780,9 +902,27 @@
     wait_committed(20000);
   endtask
 
+  // the first read performed once FABRIC_STATUS shows the core domain out of reset
+  task automatic first_drop_read(string where, logic [31:0] expected);
+    logic [31:0] value;
+    bit error;
+    int tries;
+    tries = 0;
+    do begin
+      u_ahb.read(REG_DROP_COUNT, value, error);
+      tries++;
+    end while (error && tries < 20);
+    if (error)
+      report_error($sformatf("%s: DROP_COUNT still answers ERROR", where));
+    else if (value !== expected)
+      report_error($sformatf("%s: DROP_COUNT reads %0d, expected %0d", where, value, expected));
+  endtask
+
   // core reset alone: link up, during an outage, and with the RX clocks stopped
   task automatic test_core_reset();
     logic [31:0] value;
+    longint low;
+    longint high;
     bit error;
 
     completion_delay = 2019;
@@ -794,8 +934,16 @@
       background_traffic(4, 25);
     join_none
     cycles(3000);
-
-    // link up with flushes outstanding, accesses during and right after the reset
+    u_partner.send_stream(0, 3, partner_epoch + 8'd3);
+    u_partner.send_stream(1, 2, partner_epoch + 8'd3);
+    cycles(40);
+    check_drop_count("before the core reset", value, low, high);
+    if (low < 5)
+      report_error($sformatf("before the core reset: the model counts only %0d certain drops", low));
+
+    // link up with flushes outstanding, accesses during and right after the reset; the first
+    // DROP_COUNT read is 0 because completions are held until it is done, and they then meet
+    // the guard and are all counted
     fork
       begin
         #(0.1 + ($urandom % 800) / 1000.0);
@@ -803,10 +951,15 @@
         core_reset_assert();
         #(150 * core_period);
         push_append(0, 64, 1);
+        hold_completions = 1;
         core_reset_release();
         u_ahb.read(REG_QUEUE_ENABLE, value, error);
         if (!error && value !== 32'h0)
           report_error($sformatf("QUEUE_ENABLE right after core reset reads %08h", value));
+        first_drop_read("first read after the core reset", 32'h0);
+        hold_completions = 0;
+        cycles(2400);
+        check_drops("old completions met by the guard");
       end
       begin
         wait (core_in_reset);
@@ -918,6 +1071,24 @@
       reg_expect(REG_ID, ID_VALUE);
       cycles(200 + $urandom % 300);
     end
+
+    // a fabric reset leaves DROP_COUNT as it is, and drops during it are counted
+    begin
+      logic [31:0] count_before;
+      logic [31:0] value;
+      longint low;
+      longint high;
+      u_partner.send_stream(0, 3, partner_epoch + 8'd4);
+      cycles(40);
+      check_drop_count("before the fabric reset", count_before, low, high);
+      fabric_reset_assert();
+      u_partner.send_stream(1, 2, partner_epoch + 8'd4);
+      #(fabric_reset_min);
+      fabric_reset_release();
+      check_drop_count("first read after the fabric reset", value, low, high);
+      if (value != count_before + 32'd2)
+        report_error($sformatf("first read after the fabric reset: DROP_COUNT %0d, expected %0d", value, count_before + 32'd2));
+    end
     stop_traffic_and_commit();
     check_queue_registers();
   endtask
@@ -1081,12 +1252,25 @@
     reg_expect(REG_LINK_STATUS, 32'h0000_0005, 32'hFFFF_00FF);
     reg_expect(REG_QUEUE_ENABLE, 32'h0);
     reg_expect(REG_REJECT_COUNT, 32'h0);
+    reg_expect(REG_DROP_COUNT, 32'h0);
     for (int q = 0; q < num_queues; q++) begin
       reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), 32'hFFFF_FFFF);
       reg_expect(queue_reg(q, QREG_NEXT_SEQ), 32'h0);
       reg_expect(queue_reg(q, QREG_NEXT_LINE_SEQ), 32'h0);
     end
 
+    // completions during the post-reset guard are all dropped and counted, and any write clears
+    u_partner.send_stream(0, 7, 8'h00);
+    u_partner.send_stream(1, 5, 8'h00);
+    drop_step("completions during the guard", 12);
+    expect_error_transfer(1, REG_DROP_COUNT, 3'd0, "byte write");
+    expect_error_transfer(1, REG_DROP_COUNT + 12'h2, 3'd2, "misaligned write");
+    drop_step("DROP_COUNT after writes that got ERROR", 0);
+    clear_drop_count(32'h5A5A_0001);
+    drop_step("DROP_COUNT after a clearing write", 0);
+    u_partner.send_beat(1, 12'h000, 8'h00);
+    drop_step("completion of tag 0 during the guard", 1);
+
     // read and write back
     reg_write(REG_QUEUE_ENABLE, 32'hFFFF_FFFF);
     reg_expect(REG_QUEUE_ENABLE, all_queues);
@@ -1123,8 +1307,8 @@
     expect_error_transfer(1, 12'h012, 3'd2, "misaligned write");
     expect_error_transfer(1, 12'h103, 3'd2, "misaligned write");
     reg_expect(REG_QUEUE_ENABLE, 32'h0);
-    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h080, 12'h0FC, 12'h114, 12'h118, 12'h11C,
-                 12'h1F4, 12'hFFC, 12'h800};
+    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h060, 12'h080, 12'h0A0, 12'h0FC,
+                 12'h114, 12'h118, 12'h11C, 12'h1F4, 12'hFFC, 12'h800, 12'h820};
     unmapped.push_back(queue_reg(num_queues, QREG_RING_BASE));
     unmapped.push_back(queue_reg(num_queues, QREG_COMMITTED_SEQ));
     unmapped.push_back(queue_reg(15, QREG_NEXT_SEQ));
@@ -1184,6 +1368,124 @@
     cycles(200);
     check_queue_registers();
     reg_expect(REG_LINK_STATUS, 32'h0000_0001, 32'hFFFF_00FF);
+    test_drop_cases();
+  endtask
+
+  // DROP_COUNT cases with the RX lanes on one clock, so that beats sent in one cycle are popped
+  // in one cycle. Checked exactly, against the model and against the increment that each case
+  // must give: drops of the guard, of old and duplicate tags, of old epochs and tags beyond the
+  // table, pairs on both lanes in one cycle, and beats sent while the link is down. Bounded: a
+  // clear that races a stream of drops on both lanes every cycle, because the cycle in which the
+  // clear takes effect is seen at the pins only as the span of its AHB transfer. The count after
+  // it must lie between the drops certainly counted after that span and those possibly counted
+  // after its start, and the stream covers the span, so the clear lands in a cycle with drops.
+  task automatic test_drop_cases();
+    int first;
+    int limit;
+    logic [7:0] epoch;
+    logic [11:0] last_tag;
+    longint narrowest;
+    longint widest;
+
+    lock_rx_lanes(1);
+    drop_percent = 100;
+    first = u_partner.flushes_recorded();
+    for (int i = 0; i < 8; i++)
+      push_append(i % 4, 40 + i, 1);
+    limit = 0;
+    while (u_partner.flushes_recorded() < first + 8 && limit < 5000) begin
+      @(posedge core_clk);
+      limit++;
+    end
+    if (u_partner.flushes_recorded() < first + 8)
+      report_error("the drop cases did not get their eight flushes");
+    cycles(20);
+    epoch = u_partner.flush_epoch_of[first];
+    last_tag = u_partner.flush_tag_of[first + 7];
+    drop_step("drop cases, start", 0);
+
+    u_partner.complete_flush(first + 1, 0);
+    drop_step("newest completion", 0);
+    u_partner.complete_flush(first, 1);
+    drop_step("completion older than the accepted one", 1);
+    u_partner.complete_flush(first + 1, 1);
+    drop_step("duplicate of the accepted completion", 1);
+    u_partner.complete_flush(first + 3, 0);
+    u_partner.complete_flush(first + 2, 1);
+    drop_step("two new completions in one cycle, the older superseded", 0);
+    u_partner.complete_flush(first + 4, 0);
+    u_partner.complete_flush(first + 4, 1);
+    drop_step("one new tag on both lanes in one cycle", 0);
+    u_partner.complete_flush(first + 4, 1);
+    u_partner.complete_flush(first + 4, 0);
+    drop_step("one old tag on both lanes in one cycle", 2);
+    u_partner.send_beat(1, u_partner.flush_tag_of[first + 5], epoch - 8'd1);
+    drop_step("completion of the previous epoch", 1);
+    u_partner.send_beat(0, u_partner.flush_tag_of[first + 5], epoch + 8'd1);
+    drop_step("completion of the next epoch", 1);
+    u_partner.send_beat(1, last_tag + 12'd9, epoch);
+    drop_step("tag beyond the newest flush", 1);
+    u_partner.complete_flush(first + 5, 0);
+    u_partner.complete_flush(first + 3, 1);
+    drop_step("new and old completion in one cycle", 1);
+    u_partner.complete_flush(first + 5, 1);
+    u_partner.complete_flush(first + 6, 0);
+    drop_step("duplicate and new completion in one cycle", 1);
+    u_partner.send_beat(0, u_partner.flush_tag_of[first + 7], epoch + 8'd2);
+    u_partner.send_beat(1, u_partner.flush_tag_of[first + 7], epoch - 8'd2);
+    drop_step("stale epochs on both lanes in one cycle", 2);
+    u_partner.complete_flush(first + 7, 1);
+    drop_step("last completion", 0);
+
+    // beats sent while the link is down are not captured
+    set_link(0);
+    cycles(20);
+    deliver_while_down = 1;
+    u_partner.send_stream(0, 6, epoch);
+    u_partner.send_stream(1, 6, epoch + 8'd1);
+    cycles(40);
+    deliver_while_down = 0;
+    set_link(1);
+    limit = 0;
+    while (u_partner.flushes_recorded() < first + 9 && limit < 5000) begin
+      @(posedge core_clk);
+      limit++;
+    end
+    if (u_partner.flushes_recorded() < first + 9)
+      report_error("no replay flush after the link rose");
+    drop_step("completions sent while the link is down", 0);
+    u_partner.complete_flush(first + 8, 0);
+    drop_step("replay flush completion", 0);
+
+    // clear against a stream of drops on both lanes
+    epoch = u_partner.flush_epoch_of[first + 8];
+    narrowest = 80;
+    widest = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      longint low;
+      longint high;
+      logic [31:0] value;
+      u_partner.send_stream(0, 40, epoch - 8'd1);
+      u_partner.send_stream(1, 40, epoch + 8'd1);
+      cycles(6 + trial);
+      clear_drop_count(32'(trial) << 28);
+      cycles(60);
+      check_drop_count($sformatf("clear against a stream of drops, trial %0d", trial), value, low, high);
+      if (low < 1)
+        report_error($sformatf("clear against a stream of drops, trial %0d: the stream did not cover the clear", trial));
+      if (high - low < narrowest)
+        narrowest = high - low;
+      if (high - low > widest)
+        widest = high - low;
+    end
+    $display("bench: DROP_COUNT clear in a stream of 2 drops a cycle, 12 trials held within bounds %0d to %0d wide; the count in the cycle of the clear is checked exactly by the register-core unit bench (make eco-unit)",
+             narrowest, widest);
+
+    drop_percent = 0;
+    lock_rx_lanes(0);
+    final_batches(16'h000F);
+    wait_committed(10000);
+    check_queue_registers();
   endtask
 
   // sequence wrap-around, a full retain ring and a full flush table
@@ -1318,6 +1620,7 @@
     core_low = core_period - core_high;
     rx_period[0] = core_period * 0.937 / 0.941;
     rx_period[1] = core_period * 0.946 / 0.941;
+    rx_period_own = rx_period;
     rx_phase[0] = 0.05 + ($urandom % 900) / 1000.0;
     rx_phase[1] = 0.05 + ($urandom % 900) / 1000.0;
     lane_choice = 2;
