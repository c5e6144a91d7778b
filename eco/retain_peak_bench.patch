--- a/model/mlw_ref_pkg.sv
+++ b/model/mlw_ref_pkg.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_REJECT_COUNT = 12'h018;
   localparam logic [11:0] REG_CONFIG = 12'h01C;
   localparam logic [11:0] REG_DROP_COUNT = 12'h020;
+  localparam logic [11:0] REG_RETAIN_PEAK = 12'h024;
   localparam int QREG_RING_BASE = 0;
   localparam int QREG_RING_CONFIG = 4;
   localparam int QREG_NEXT_SEQ = 8;
@@ -173,6 +174,7 @@
       last_batch_seq[q] = 0;
     end
     drop_reset();
+    peak_reset();
   endfunction
 
   // append accepted at the port: returns 1 when it takes a sequence number
@@ -194,6 +196,7 @@
       undecided[queue] = 1;
       undecided_desc[queue] = desc;
       undecided_key[queue] = key;
+      peak_hold_accept(queue);
       return 0;
     end
 
@@ -222,6 +225,7 @@
       stream[queue].push_back(header[8*i +: 8]);
 
     stream_total[queue] += length + HEADER_BYTES;
+    peak_append(queue, stream_total[queue]);
     record.seq = seq;
     record.end_offset = stream_total[queue];
     record.batch_end = desc[13];
@@ -318,6 +322,7 @@
     held_offset[queue] = line_end;
     line_digest[queue].push_back(line_signature(line, fill, batch_end));
     lines_held[queue]++;
+    peak_line(queue, line_end, ends_batch, result.batch_seq);
     result.is_new = 1;
     result.batch_end = ends_batch;
     return result;
@@ -376,7 +381,9 @@
     enable_unknown[queue] = 0;
     enabled = queue_enabled[queue];
     queue_enabled[queue] = accepted;
+    peak_use_held_accept(queue);
     void'(accept_append(undecided_desc[queue], undecided_key[queue]));
+    peak_use_held_accept(-1);
     queue_enabled[queue] = enabled;
   endfunction
 
@@ -850,4 +857,349 @@
       high = 64'hFFFF_FFFF;
   endfunction
 
+  // RETAIN_PEAK prediction
+
+  // The retained count is held between two bounds taken at the pins. A line seen on TX was
+  // drained before its header beat, and a completion frees only the lines sent before its own
+  // flush, so the lines sent after the newest flush named by a delivered completion are still
+  // retained. A completion that names no flush of this image may free every line sent before
+  // it is judged, so for STRAY_CYCLES after it the lower bound is 0. A line is drained no
+  // earlier than the first beat of the append that completes it, and a commit report shows the
+  // retain head past the line of the batch end that it reports. The upper bound counts every
+  // line drained before a read, so it is judged once TX has sent them all.
+  localparam int STRAY_CYCLES = 100;
+
+  typedef struct {
+    longint  end_offset;
+    realtime accepted;
+  } ready_mark_t;
+
+  typedef struct {
+    string   where;
+    int      value;
+    realtime start;
+    realtime finish;
+    realtime since;
+    int      low;
+    bit      sample;
+  } peak_check_t;
+
+  realtime     peak_period = 0.941;
+  bit          peak_in_reset = 1;
+  ready_mark_t ready_marks [QUEUE_IDS][$];
+  realtime     held_accept [QUEUE_IDS];
+  realtime     accept_override = -1.0;
+  int          lines_sent = 0;
+  realtime     ready_by_line [$];
+  int          batch_line [QUEUE_IDS][logic [31:0]];
+  realtime     head_time [$];
+  int          head_lines [$];
+  int          free_cap = 0;
+  realtime     stray_until = -1.0;
+  realtime     low_time [$];
+  int          low_value [$];
+  realtime     peak_since = 0;
+  realtime     floor_since = 0;
+  int          peak_floor = 0;
+  peak_check_t peak_pending [$];
+  int          peak_reads = 0;
+  int          peak_judged = 0;
+  int          peak_exact = 0;
+  int          peak_widest = 0;
+  int          peak_samples = 0;
+  int          peak_unjudged = 0;
+  int          peak_largest_sample = 0;
+
+  function automatic void peak_init(realtime period);
+    peak_period = period;
+  endfunction
+
+  // core reset asserted: the ring is emptied and the register cleared; reads still waiting for
+  // their upper bound lose it, since lines drained and not yet sent are gone
+  function automatic void peak_reset();
+    peak_in_reset = 1;
+    peak_unjudged += peak_pending.size();
+    peak_pending.delete();
+    for (int q = 0; q < QUEUE_IDS; q++) begin
+      ready_marks[q].delete();
+      batch_line[q].delete();
+    end
+    lines_sent = 0;
+    ready_by_line.delete();
+    head_time.delete();
+    head_lines.delete();
+    free_cap = 0;
+    stray_until = -1.0;
+    low_time.delete();
+    low_value.delete();
+    peak_floor = 0;
+  endfunction
+
+  function automatic void peak_release();
+    peak_in_reset = 0;
+    peak_since = $realtime;
+    floor_since = $realtime;
+    peak_floor = 0;
+    low_time.push_back($realtime);
+    low_value.push_back(0);
+  endfunction
+
+  function automatic void peak_hold_accept(int queue);
+    held_accept[queue] = $realtime;
+  endfunction
+
+  function automatic void peak_use_held_accept(int queue);
+    accept_override = (queue < 0) ? -1.0 : held_accept[queue];
+  endfunction
+
+  function automatic void peak_append(int queue, longint end_offset);
+    ready_mark_t mark;
+    mark.end_offset = end_offset;
+    mark.accepted = (accept_override >= 0.0) ? accept_override : $realtime;
+    ready_marks[queue].push_back(mark);
+  endfunction
+
+  function automatic void peak_update();
+    int low;
+    if (peak_in_reset)
+      return;
+    low = ($realtime <= stray_until) ? 0 : lines_sent - free_cap;
+    if (low < 0)
+      low = 0;
+    if (low_value.size() == 0 || low_value[$] != low) begin
+      low_time.push_back($realtime);
+      low_value.push_back(low);
+    end
+  endfunction
+
+  // first transmission of a line, in ring order
+  function automatic void peak_line(int queue, longint line_end, bit batch_end, logic [31:0] batch_seq);
+    realtime ready;
+    if (peak_in_reset)
+      return;
+    while (ready_marks[queue].size() > 0 && ready_marks[queue][0].end_offset < line_end)
+      void'(ready_marks[queue].pop_front());
+    ready = 0.0;
+    if (ready_marks[queue].size() > 0) begin
+      ready = ready_marks[queue][0].accepted;
+      if (ready_marks[queue][0].end_offset == line_end)
+        void'(ready_marks[queue].pop_front());
+    end
+    if (ready_by_line.size() > 0 && ready_by_line[$] > ready)
+      ready = ready_by_line[$];
+    ready_by_line.push_back(ready);
+    if (batch_end)
+      batch_line[queue][batch_seq] = lines_sent;
+    lines_sent++;
+    peak_update();
+  endfunction
+
+  // send position after the last line sent before a flush
+  function automatic int peak_flush_pointer();
+    return lines_sent;
+  endfunction
+
+  // completion delivered on an RX lane: the pointer of its flush, or -1 when it names no flush
+  // of this image
+  function automatic void peak_completion(int pointer);
+    if (peak_in_reset)
+      return;
+    if (pointer < 0) begin
+      if ($realtime + STRAY_CYCLES * peak_period > stray_until)
+        stray_until = $realtime + STRAY_CYCLES * peak_period;
+    end
+    else if (pointer > free_cap)
+      free_cap = pointer;
+    peak_update();
+  endfunction
+
+  function automatic void peak_tick();
+    if (stray_until >= 0.0 && $realtime > stray_until) begin
+      if (lines_sent > free_cap)
+        free_cap = lines_sent;
+      stray_until = -1.0;
+    end
+    peak_update();
+  endfunction
+
+  // commit report, timed at its launching edge
+  function automatic void peak_commit(int queue, logic [31:0] seq, realtime report_time);
+    int head;
+    if (peak_in_reset || queue >= QUEUE_IDS || !batch_line[queue].exists(seq))
+      return;
+    head = batch_line[queue][seq] + 1;
+    if (head_lines.size() == 0 || head > head_lines[$]) begin
+      head_time.push_back(report_time);
+      head_lines.push_back(head);
+    end
+  endfunction
+
+  // lower bound at a time, and its extremes over a window
+  function automatic int low_index(realtime when);
+    int first;
+    int last;
+    first = 0;
+    last = low_time.size() - 1;
+    if (last < 0 || low_time[0] > when)
+      return -1;
+    while (first < last) begin
+      int middle;
+      middle = (first + last + 1) / 2;
+      if (low_time[middle] <= when)
+        first = middle;
+      else
+        last = middle - 1;
+    end
+    return first;
+  endfunction
+
+  function automatic int low_extreme(realtime first, realtime last, bit largest);
+    int index;
+    int result;
+    index = low_index(first);
+    result = (index < 0) ? 0 : low_value[index];
+    for (int i = index + 1; i < low_time.size() && low_time[i] <= last; i++)
+      if (largest ? low_value[i] > result : low_value[i] < result)
+        result = low_value[i];
+    return result;
+  endfunction
+
+  // lines drained before a time at most, and the head at a time at least
+  function automatic int tail_bound(realtime when);
+    int first;
+    int last;
+    first = 0;
+    last = ready_by_line.size();
+    while (first < last) begin
+      int middle;
+      middle = (first + last) / 2;
+      if (ready_by_line[middle] < when)
+        first = middle + 1;
+      else
+        last = middle;
+    end
+    return first;
+  endfunction
+
+  function automatic int head_bound(realtime when);
+    int result;
+    result = 0;
+    for (int i = head_time.size() - 1; i >= 0; i--)
+      if (head_time[i] <= when) begin
+        result = head_lines[i];
+        break;
+      end
+    return result;
+  endfunction
+
+  // the bound rises with drains and falls only at commit reports, so its largest value in a
+  // window is at the window's end or just before a report
+  function automatic int high_extreme(realtime first, realtime last);
+    int result;
+    int head;
+    head = head_bound(first);
+    result = tail_bound(last) - head_bound(last);
+    foreach (head_time[i]) begin
+      if (head_time[i] > first && head_time[i] <= last) begin
+        if (tail_bound(head_time[i]) - head > result)
+          result = tail_bound(head_time[i]) - head;
+      end
+      if (head_time[i] <= last)
+        head = head_lines[i];
+    end
+    if (result > RETAIN_LINES)
+      result = RETAIN_LINES;
+    return result;
+  endfunction
+
+  // LINK_STATUS retained count, of one cycle of a transfer
+  function automatic void peak_sample(int value, realtime start, realtime finish);
+    peak_check_t check;
+    int low;
+    if (peak_in_reset)
+      return;
+    low = low_extreme(start, finish, 0);
+    if (value < low)
+      report_error($sformatf("LINK_STATUS shows %0d retained lines, fewer than the %0d sent since the last flush that a completion named",
+                             value, low));
+    check.where = "LINK_STATUS";
+    check.value = value;
+    check.start = start;
+    check.finish = finish;
+    check.since = start;
+    check.low = low;
+    check.sample = 1;
+    peak_pending.push_back(check);
+    if (value > peak_floor)
+      peak_floor = value;
+    if (value > peak_largest_sample)
+      peak_largest_sample = value;
+    peak_samples++;
+  endfunction
+
+  // RETAIN_PEAK read: at least every count sampled or read since the clear and every count
+  // that the lines on TX imply, at most the largest count that the pins allow since the clear
+  function automatic void peak_read(string where, int value, realtime start, realtime finish);
+    peak_check_t check;
+    int low;
+    if (peak_in_reset)
+      return;
+    low = low_extreme(floor_since, start, 1);
+    if (peak_floor > low)
+      low = peak_floor;
+    if (value < low)
+      report_error($sformatf("%s: RETAIN_PEAK reads %0d, below %0d seen since the last clear or core reset",
+                             where, value, low));
+    check.where = where;
+    check.value = value;
+    check.start = start;
+    check.finish = finish;
+    check.since = peak_since;
+    check.low = low;
+    check.sample = 0;
+    peak_pending.push_back(check);
+    if (value > peak_floor)
+      peak_floor = value;
+    peak_reads++;
+  endfunction
+
+  // clearing write performed in some core cycle between start and finish
+  function automatic void peak_cleared(realtime start, realtime finish);
+    peak_since = start;
+    floor_since = finish;
+    peak_floor = 0;
+  endfunction
+
+  // a clearing write cut by a fabric reset, which may or may not have taken effect
+  function automatic void peak_maybe_cleared(realtime finish);
+    floor_since = finish;
+    peak_floor = 0;
+  endfunction
+
+  // upper bounds of the reads and samples so far; every line drained by now must have been sent
+  function automatic void peak_judge();
+    foreach (peak_pending[i]) begin
+      peak_check_t check;
+      int high;
+      check = peak_pending[i];
+      high = high_extreme(check.since, check.finish);
+      if (check.value > high) begin
+        if (check.sample)
+          report_error($sformatf("LINK_STATUS read at %0.1f ns shows %0d retained lines, more than the %0d that the pins allow",
+                                 check.start, check.value, high));
+        else
+          report_error($sformatf("%s: RETAIN_PEAK read at %0.1f ns gave %0d, more than the %0d that the pins allow since the last clear or core reset",
+                                 check.where, check.start, check.value, high));
+      end
+      if (!check.sample) begin
+        peak_judged++;
+        if (check.low >= high)
+          peak_exact++;
+        else if (high - check.low > peak_widest)
+          peak_widest = high - check.low;
+      end
+    end
+    peak_pending.delete();
+  endfunction
+
 endpackage
--- a/tb/mlw_commit_monitor.sv
+++ b/tb/mlw_commit_monitor.sv
@@ -43,6 +43,7 @@
             $display("commit %0.3f queue %0d seq %0h", $realtime - core_high, commit_queue, commit_seq);
           check_commit(int'(commit_queue), commit_seq);
           note_commit(int'(commit_queue), commit_seq, $realtime - core_high);
+          peak_commit(int'(commit_queue), commit_seq, $realtime - core_high);
         end
         check_latency($realtime - core_high);
       end
--- a/tb/mlw_link_partner.sv
+++ b/tb/mlw_link_partner.sv
@@ -93,6 +93,7 @@
   logic [31:0]  flush_batch_seq [$];
   logic [11:0]  flush_tag_of [$];
   logic [7:0]   flush_epoch_of [$];
+  int           flush_pointer_of [$];
 
   completion_t  lane_queue [2][$];
 
@@ -250,6 +251,7 @@
     flush_batch_seq.push_back(last_line_batch_seq);
     flush_tag_of.push_back(tag);
     flush_epoch_of.push_back(beat[31:24]);
+    flush_pointer_of.push_back(peak_flush_pointer());
     last_line_batch = 0;
 
     // completion, and what the partner may do to it
@@ -418,6 +420,10 @@
     id = item.flush_id;
     capture = $realtime + rx_period[lane] * 1.5;
     drop_beat(lane, {item.epoch, item.tag}, capture, rx_lock_session);
+    if (item.genuine && snapshot_incarnation[id] == incarnation)
+      peak_completion(flush_pointer_of[id]);
+    else
+      peak_completion(-1);
     if (latency_trace)
       $display("deliver %0.3f lane %0d tag %03h epoch %0d genuine %b partner epoch %0d", $realtime, lane, item.tag,
                item.epoch, item.genuine, partner_epoch);
@@ -479,8 +485,10 @@
     return flush_tag_of.size();
   endfunction
 
-  always @(posedge core_clk)
+  always @(posedge core_clk) begin
     drop_tick();
+    peak_tick();
+  end
 
   // a lane clock that stood still for a while
   realtime lane_edge_time [2] = '{0.0, 0.0};
--- a/tb/mlw_regs_core_tb.sv
+++ b/tb/mlw_regs_core_tb.sv
@@ -5,6 +5,8 @@
   localparam int NUM_QUEUES = 9;
   localparam logic [3:0] REGISTER_REJECT_COUNT = 4'h2;
   localparam logic [3:0] REGISTER_DROP_COUNT = 4'h4;
+  localparam logic [3:0] REGISTER_RETAIN_PEAK = 4'h5;
+  localparam int FULL_RING = 128;
 
   logic        clk = 0;
   logic        rst_n = 0;
@@ -15,6 +17,7 @@
   logic        request_write = 0;
   logic [31:0] request_wdata = '0;
   logic [1:0]  completion_drop = '0;
+  logic [7:0]  retained = '0;
   logic        acknowledge_toggle;
   logic        response_error;
   logic [31:0] response_data;
@@ -53,7 +56,7 @@
     .replaying            (1'b0),
     .guard_active         (1'b0),
     .epoch                (8'd0),
-    .retained_lines       (8'd0),
+    .retained_lines       (retained),
     .append_reject        (1'b0),
     .completion_drop      (completion_drop),
     .next_seq             ('0),
@@ -98,8 +101,37 @@
   logic [31:0] read_value;
   bit         read_done = 0;
 
+  // RETAIN_PEAK reference: a read performed in cycle n returns the value held in n, the largest
+  // retained count from the cycle of the last clearing write, or from the first cycle out of
+  // core reset, up to cycle n - 1
+  localparam int BINS = 14;
+  localparam string BIN_NAMES [BINS] = '{
+    "rise in the cycle before the write", "fall in the cycle before the write",
+    "rise in the write's cycle", "fall in the write's cycle",
+    "rise in the cycle after the write", "fall in the cycle after the write",
+    "127 to 128 in the cycle before the write", "127 to 128 in the write's cycle",
+    "127 to 128 in the cycle after the write", "128 in the write's cycle", "fall from 128 in the write's cycle",
+    "rise in the read's cycle", "rise in the cycle before the read", "read of 128"};
+
+  int          cycle = 0;
+  int          count_seen = 0;
+  int          recent [4] = '{0, 0, 0, 0};
+  int          largest_since = 0;
+  int          last_clear = -2;
+  bit          peak_clear_open = 0;
+  bit          peak_read_open = 0;
+  int          peak_checks = 0;
+  int          bin_hits [BINS];
+  logic [31:0] peak_value;
+
+  function automatic void hit(int bin, bit condition);
+    if (condition)
+      bin_hits[bin]++;
+  endfunction
+
   always @(posedge clk) begin
     drops_seen = completion_drop;
+    count_seen = int'(retained);
     #0.1;
     expected_before = expected;
     if (!rst_n) begin
@@ -125,6 +157,45 @@
     end
     if (acknowledge_toggle != acknowledge_seen && clear_open && response_error)
       fail("DROP_COUNT write answered with an error");
+
+    // the read of this cycle, then this cycle's count and events
+    if (acknowledge_toggle != acknowledge_seen && peak_read_open) begin
+      peak_value = response_data;
+      peak_checks++;
+      if (response_error)
+        fail("RETAIN_PEAK read answered with an error");
+      else if (response_data !== 32'(largest_since))
+        fail($sformatf("RETAIN_PEAK read %0d in cycle %0d, expected %0d (counts %0d %0d %0d up to this cycle)",
+                       response_data, cycle, largest_since, recent[1], recent[0], count_seen));
+      hit(11, count_seen > recent[0]);
+      hit(12, recent[0] > recent[1]);
+      hit(13, largest_since == FULL_RING);
+    end
+    if (acknowledge_toggle != acknowledge_seen && peak_clear_open && response_error)
+      fail("RETAIN_PEAK write answered with an error");
+    if (cycle == last_clear + 1) begin
+      hit(0, recent[1] > recent[2]);
+      hit(1, recent[1] < recent[2]);
+      hit(2, recent[0] > recent[1]);
+      hit(3, recent[0] < recent[1]);
+      hit(4, count_seen > recent[0]);
+      hit(5, count_seen < recent[0]);
+      hit(6, recent[2] == FULL_RING - 1 && recent[1] == FULL_RING);
+      hit(7, recent[1] == FULL_RING - 1 && recent[0] == FULL_RING);
+      hit(8, recent[0] == FULL_RING - 1 && count_seen == FULL_RING);
+      hit(9, recent[0] == FULL_RING);
+      hit(10, recent[1] == FULL_RING && recent[0] < FULL_RING);
+    end
+    if (!rst_n)
+      largest_since = 0;
+    else if (acknowledge_toggle != acknowledge_seen && peak_clear_open) begin
+      largest_since = count_seen;
+      last_clear = cycle;
+    end
+    else if (count_seen > largest_since)
+      largest_since = count_seen;
+    recent = '{count_seen, recent[0], recent[1], recent[2]};
+    cycle++;
     acknowledge_seen = acknowledge_toggle;
   end
 
@@ -136,12 +207,24 @@
     request_wdata = wdata;
     clear_open = write && register == REGISTER_DROP_COUNT;
     read_open = !write && register == REGISTER_DROP_COUNT;
+    peak_clear_open = write && register == REGISTER_RETAIN_PEAK;
+    peak_read_open = !write && register == REGISTER_RETAIN_PEAK;
     read_done = 0;
     request_toggle = !request_toggle;
     wait (acknowledge_seen == request_toggle);
     @(negedge clk);
     clear_open = 0;
     read_open = 0;
+    peak_clear_open = 0;
+    peak_read_open = 0;
+  endtask
+
+  task automatic expect_peak(string where);
+    int before_checks;
+    before_checks = peak_checks;
+    request(0, REGISTER_RETAIN_PEAK, 32'h0);
+    if (peak_checks == before_checks)
+      fail($sformatf("%s: no RETAIN_PEAK read completed", where));
   endtask
 
   task automatic expect_count(string where);
@@ -169,6 +252,51 @@
     repeat (count) @(posedge clk);
   endtask
 
+  // retained count: held, or a new random value each cycle, driven at the falling edge
+  bit random_counts = 0;
+
+  function automatic logic [7:0] next_count(logic [7:0] count);
+    int pick;
+    pick = $urandom % 100;
+    if (pick < 35)
+      return count;
+    if (pick < 55)
+      return (count < FULL_RING) ? count + 8'd1 : count;
+    if (pick < 70)
+      return (count > 0) ? count - 8'd1 : count;
+    if (pick < 85)
+      return 8'($urandom % (FULL_RING + 1));
+    return (pick < 92) ? 8'(FULL_RING - 1) : 8'(FULL_RING);
+  endfunction
+
+  always @(negedge clk)
+    if (random_counts)
+      retained = next_count(retained);
+
+  // A clearing write with the count changed from 'from' to 'to' a given number of falling
+  // edges after the request, and back to 'from' a cycle later for a spike. Swept over the
+  // offsets, the change lands before, in and after the cycle that performs the write.
+  task automatic clear_around_change(int from, int to, bit spike, int offset);
+    retained = 8'(FULL_RING - 18);
+    @(negedge clk);
+    retained = 8'(from);
+    cycles(3);
+    fork
+      request(1, REGISTER_RETAIN_PEAK, $urandom);
+      begin
+        repeat (offset) @(negedge clk);
+        retained = 8'(to);
+        if (spike) begin
+          @(negedge clk);
+          retained = 8'(from);
+        end
+      end
+    join
+    cycles(3);
+    expect_peak($sformatf("clear with the count %0d to %0d%s, change %0d edges after the request",
+                          from, to, spike ? " and back" : "", offset));
+  endtask
+
   initial begin
     int seed;
     seed = 1;
@@ -211,9 +339,60 @@
         expect_count("random drops");
     end
 
-    // a write to another counter does not clear
+    // RETAIN_PEAK from reset, rising with the count and kept when it falls
+    drop_mode = 0;
+    expect_peak("after reset");
+    for (int count = 0; count <= FULL_RING; count += 16) begin
+      retained = 8'(count);
+      cycles(2);
+      expect_peak($sformatf("count rising to %0d", count));
+    end
+    retained = 8'd3;
+    cycles(2);
+    expect_peak("count fallen from 128");
+
+    // clearing writes against a change of the count before, in and after the write's cycle
+    for (int offset = 0; offset <= 8; offset++) begin
+      clear_around_change(20, 90, 0, offset);
+      clear_around_change(90, 20, 0, offset);
+      clear_around_change(20, 90, 1, offset);
+      clear_around_change(127, 128, 0, offset);
+      clear_around_change(128, 127, 0, offset);
+      clear_around_change(128, 5, 0, offset);
+      clear_around_change(0, 128, 1, offset);
+      clear_around_change(127, 128, 1, offset);
+    end
+
+    // random counts against random reads and clears, and writes to the other counters
+    drop_mode = 4;
+    random_counts = 1;
+    for (int i = 0; i < 300; i++) begin
+      int pick;
+      cycles($urandom % 4);
+      pick = $urandom % 10;
+      if (pick < 5)
+        expect_peak("random counts");
+      else if (pick < 8)
+        request(1, REGISTER_RETAIN_PEAK, $urandom);
+      else if (pick == 8)
+        request(1, REGISTER_DROP_COUNT, $urandom);
+      else
+        expect_count("random drops and counts");
+    end
+    expect_count("after clears of RETAIN_PEAK");
+
+    // a write to another counter does not clear, with the count held below the peak
+    random_counts = 0;
+    retained = 8'd100;
+    cycles(2);
+    retained = 8'd10;
+    cycles(2);
     request(1, REGISTER_REJECT_COUNT, 32'h0);
     expect_count("after a REJECT_COUNT write");
+    expect_peak("after a REJECT_COUNT write");
+    request(1, REGISTER_DROP_COUNT, 32'h0);
+    expect_peak("after a DROP_COUNT write");
+    random_counts = 1;
 
     // the fabric half in reset leaves the count and goes on counting
     drop_mode = 3;
@@ -226,6 +405,8 @@
     drop_mode = 0;
     cycles(2);
     expect_count("after the fabric half was in reset");
+    expect_peak("after the fabric half was in reset");
+    random_counts = 0;
 
     // core reset clears, and the first read after it returns 0
     drop_mode = 3;
@@ -241,6 +422,25 @@
     if (read_value !== 32'h0)
       fail("first read after the core reset is not 0");
 
+    // RETAIN_PEAK: counts during the core reset are not taken, and the first read after it
+    // returns the largest count since it ended
+    for (int after = 0; after <= 9; after += 9) begin
+      retained = 8'd100;
+      cycles(3);
+      @(negedge clk);
+      rst_n = 0;
+      request_toggle = 0;
+      retained = 8'd120;
+      cycles(3);
+      @(negedge clk);
+      rst_n = 1;
+      retained = 8'(after);
+      expect_peak($sformatf("first read after a core reset, count %0d since", after));
+      if (peak_value !== 32'(after))
+        fail($sformatf("first RETAIN_PEAK read after a core reset is %0d, not %0d", peak_value, after));
+    end
+    retained = 8'd0;
+
     // Saturation by drops alone, on request (+saturate): two drops a cycle for 2^31 cycles. The
     // count is read past bit 31, at 0xFFFFFFFE, after two more drops, and held at 0xFFFFFFFF by
     // further drops. The wait on the count stops the run exactly, and the cycles ahead of it keep
@@ -292,6 +492,12 @@
     for (int mode = 0; mode < 4; mode++)
       if (clear_patterns[mode] == 0)
         fail($sformatf("no clear met drop pattern %0d", mode));
+    for (int bin = 0; bin < BINS; bin++)
+      if (bin_hits[bin] == 0)
+        fail($sformatf("RETAIN_PEAK: no case had a %s", BIN_NAMES[bin]));
+    $display("unit: %0d RETAIN_PEAK reads checked exactly against the table of the clearing write", peak_checks);
+    for (int bin = 0; bin < BINS; bin++)
+      $display("unit: RETAIN_PEAK %s: %0d", BIN_NAMES[bin], bin_hits[bin]);
     $display("unit: %0d DROP_COUNT reads checked exactly; clears met drop patterns 00 %0d, 01 %0d, 10 %0d, 11 %0d times",
              checks, clear_patterns[0], clear_patterns[1], clear_patterns[2], clear_patterns[3]);
     if (saturate)
--- a/tb/mlw_tb.sv
+++ b/tb/mlw_tb.sv
@@ -223,6 +223,7 @@
   longint      drop_widest = 0;
   logic [31:0] drop_last = '0;
   int          drop_cases = 0;
+  int          peak_cases = 0;
 
   task automatic finish_run();
     $display("bench: test %s seed %0d, %0d appends, %0d payload bytes, %0d new lines, %0d frames, %0d flushes",
@@ -237,6 +238,12 @@
       $display("bench: DROP_COUNT %0d directed cases checked exactly, against the model and against the drops that each case must add",
                drop_cases);
     $display("bench: DROP_COUNT saturation at 0xFFFFFFFF is shown by the property proof (make formal-drop), not by this bench");
+    $display("bench: RETAIN_PEAK read %0d times against the model, %0d judged whole, %0d of them exact (widest bound %0d); %0d LINK_STATUS counts held to the same bounds, largest %0d; %0d reads and counts lost their upper bound to a core reset or the end of the run",
+             peak_reads, peak_judged, peak_exact, peak_widest, peak_samples, peak_largest_sample,
+             peak_unjudged + peak_pending.size());
+    if (peak_cases > 0)
+      $display("bench: RETAIN_PEAK %0d directed reads checked exactly; the register in each cycle around a clearing write is checked by the register-core unit bench (make v21-unit)",
+               peak_cases);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -297,6 +304,7 @@
     core_in_reset = 0;
     core_release_time = $realtime;
     drop_release();
+    peak_release();
     guard_restart();
   endtask
 
@@ -320,7 +328,11 @@
   // registers
   task automatic reg_write(logic [31:0] addr, logic [31:0] value, bit expect_error = 0);
     bit error;
+    realtime start;
+    start = $realtime;
     u_ahb.write(addr[11:0], value, error);
+    if (!error && addr[11:0] == REG_RETAIN_PEAK)
+      peak_cleared(start, $realtime);
     if (error != expect_error)
       report_error($sformatf("AHB write %03h = %08h: %s, expected %s", addr[11:0], value,
                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
@@ -328,7 +340,13 @@
 
   task automatic reg_read(logic [31:0] addr, output logic [31:0] value, input bit expect_error = 0);
     bit error;
+    realtime start;
+    start = $realtime;
     u_ahb.read(addr[11:0], value, error);
+    if (!error && !$isunknown(value) && addr[11:0] == REG_LINK_STATUS)
+      peak_sample(int'(value[23:16]), start, $realtime);
+    if (!error && !$isunknown(value) && addr[11:0] == REG_RETAIN_PEAK)
+      peak_value("RETAIN_PEAK", value, start, $realtime);
     if (error != expect_error)
       report_error($sformatf("AHB read %03h: %s, expected %s", addr[11:0],
                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
@@ -438,6 +456,106 @@
     end
   endtask
 
+  // RETAIN_PEAK against the model
+  function automatic void peak_value(string where, logic [31:0] value, realtime start, realtime finish);
+    if (value[31:8] != 0 || value[7:0] > RETAIN_LINES)
+      report_error($sformatf("%s: RETAIN_PEAK reads %08h, outside 0 to %0d", where, value, RETAIN_LINES));
+    peak_read(where, int'(value[7:0]), start, finish);
+  endfunction
+
+  task automatic read_retain_peak(string where, output logic [31:0] value);
+    bit error;
+    realtime start;
+    start = $realtime;
+    u_ahb.read(REG_RETAIN_PEAK, value, error);
+    if (error || $isunknown(value)) begin
+      report_error($sformatf("%s: RETAIN_PEAK read got %s", where, error ? "ERROR" : "unknown bits"));
+      value = '0;
+      return;
+    end
+    peak_value(where, value, start, $realtime);
+  endtask
+
+  task automatic expect_retain_peak(string where, int expected);
+    logic [31:0] value;
+    read_retain_peak(where, value);
+    peak_cases++;
+    if (value !== 32'(expected))
+      report_error($sformatf("%s: RETAIN_PEAK reads %0d, expected %0d", where, value, expected));
+  endtask
+
+  task automatic clear_retain_peak();
+    reg_write(REG_RETAIN_PEAK, $urandom);
+  endtask
+
+  // the first access performed once FABRIC_STATUS shows the core domain out of reset
+  task automatic first_peak_read(string where, int expected);
+    logic [31:0] value;
+    bit error;
+    int tries;
+    realtime start;
+    tries = 0;
+    do begin
+      start = $realtime;
+      u_ahb.read(REG_RETAIN_PEAK, value, error);
+      tries++;
+    end while (error && tries < 20);
+    peak_cases++;
+    if (error)
+      report_error($sformatf("%s: RETAIN_PEAK still answers ERROR", where));
+    else begin
+      peak_value(where, value, start, $realtime);
+      if (value !== 32'(expected))
+        report_error($sformatf("%s: RETAIN_PEAK reads %0d, expected %0d", where, value, expected));
+    end
+  endtask
+
+  // upper bounds are judged once TX has been quiet for a while with the link up and every batch
+  // end committed, since every drained line has then been sent
+  int tx_quiet = 0;
+
+  always @(posedge core_clk)
+    tx_quiet = (tx0_valid === 1'b1) ? 0 : tx_quiet + 1;
+
+  task automatic settle_retain_peak();
+    int limit;
+    limit = 0;
+    while (!(tx_quiet > 64 && phy_link_up && !hold_completions && !core_in_reset && pending_batches() == 0)
+           && limit < 20000) begin
+      @(posedge core_clk);
+      limit++;
+    end
+    if (limit < 20000)
+      peak_judge();
+  endtask
+
+  // LINK_STATUS and RETAIN_PEAK read in turn while traffic runs, with a clear every few rounds
+  bit peak_sampling = 0;
+  bit peak_sampler_busy = 0;
+
+  task automatic sample_retain_peak(string where, int interval, int clear_every);
+    int round;
+    peak_sampler_busy = 1;
+    round = 0;
+    while (peak_sampling) begin
+      logic [31:0] value;
+      reg_read(REG_LINK_STATUS, value);
+      cycles(interval / 2 + $urandom % interval);
+      if (clear_every > 0 && round % clear_every == clear_every - 1)
+        clear_retain_peak();
+      else
+        read_retain_peak(where, value);
+      round++;
+      cycles(interval / 2 + $urandom % interval);
+    end
+    peak_sampler_busy = 0;
+  endtask
+
+  task automatic stop_sampling();
+    peak_sampling = 0;
+    wait (!peak_sampler_busy);
+  endtask
+
   // queues
   logic [15:0] enable_mask = '0;
 
@@ -526,6 +644,7 @@
   endtask
 
   task automatic check_queue_registers();
+    logic [31:0] value;
     for (int q = 0; q < num_queues; q++) begin
       reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), committed[q]);
       reg_expect(queue_reg(q, QREG_NEXT_SEQ), next_seq[q]);
@@ -534,6 +653,8 @@
     end
     reg_expect(REG_REJECT_COUNT, reject_count);
     check_drops("queue registers");
+    read_retain_peak("queue registers", value);
+    settle_retain_peak();
   endtask
 
   // guard end, seen by time and in LINK_STATUS
@@ -610,6 +731,7 @@
     fabric_in_reset = 1;
     phy_link_up = 1;
     drop_init(core_period);
+    peak_init(core_period);
     drop_link(1);
     clocks_on = 1;
     #(core_reset_min + 20.0);
@@ -634,6 +756,7 @@
     real bits_4k;
     real bits_64b;
     int appends;
+    logic [31:0] peak;
 
     completion_delay = 2019;
     completion_jitter = 0;
@@ -651,7 +774,15 @@
       per_queue[queue] += 4096;
       push_append(queue, 4096, (per_queue[queue] % 16384 == 0) || (i >= appends - 4));
     end
+    peak_sampling = 1;
+    fork
+      sample_retain_peak("4 KiB workload", 800, 4);
+    join_none
     measure(total, "payload_bits_per_cycle_4k", bits_4k);
+    stop_sampling();
+    read_retain_peak("end of the 4 KiB phase", peak);
+    $display("bench: RETAIN_PEAK %0d at the end of the 4 KiB phase, since a clear in mid-traffic; largest LINK_STATUS count %0d",
+             peak, peak_largest_sample);
     wait_committed(12000);
 
     // 64-byte appends
@@ -663,7 +794,12 @@
       per_queue[queue] += 64;
       push_append(queue, 64, (per_queue[queue] % 16384 == 0) || (i >= appends - 4));
     end
+    peak_sampling = 1;
+    fork
+      sample_retain_peak("64-byte workload", 800, 0);
+    join_none
     measure(total, "payload_bits_per_cycle_64b", bits_64b);
+    stop_sampling();
     wait_committed(12000);
 
     if (latency_samples == 0)
@@ -767,6 +903,7 @@
     if (value[23:16] > 128 || value[31:24] != 0 || value[7:3] != 0)
       report_error($sformatf("%s: LINK_STATUS %08h out of range", where, value));
     check_drops(where);
+    read_retain_peak(where, value);
   endtask
 
   task automatic drop_link_in_frame(int down_cycles);
@@ -940,6 +1077,9 @@
     check_drop_count("before the core reset", value, low, high);
     if (low < 5)
       report_error($sformatf("before the core reset: the model counts only %0d certain drops", low));
+    read_retain_peak("before the core reset", value);
+    if (value == 0)
+      report_error("before the core reset: RETAIN_PEAK is 0 with traffic running");
 
     // link up with flushes outstanding, accesses during and right after the reset; the first
     // DROP_COUNT read is 0 because completions are held until it is done, and they then meet
@@ -957,6 +1097,7 @@
         if (!error && value !== 32'h0)
           report_error($sformatf("QUEUE_ENABLE right after core reset reads %08h", value));
         first_drop_read("first read after the core reset", 32'h0);
+        expect_retain_peak("after the core reset, before any line", 0);
         hold_completions = 0;
         cycles(2400);
         check_drops("old completions met by the guard");
@@ -965,8 +1106,10 @@
         wait (core_in_reset);
         fabric_cycles(10);
         reg_read(REG_LINK_STATUS, value, 1);
+        reg_read(REG_RETAIN_PEAK, value, 1);
         reg_expect(REG_ID, ID_VALUE);
         reg_write(REG_QUEUE_ENABLE, 32'h1, 1);
+        reg_write(REG_RETAIN_PEAK, 32'h0, 1);
       end
     join
     wait_appends_sent();
@@ -985,10 +1128,14 @@
     cycles(1500);
     hold_completions = 1;
     cycles(800);
+    read_retain_peak("before a core reset during a link outage", value);
+    if (value == 0)
+      report_error("before a core reset during a link outage: RETAIN_PEAK is 0 with traffic running");
     set_link(0);
     cycles(50);
     traffic_on = 0;
     core_reset_pulse(core_reset_min);
+    first_peak_read("first read after a core reset during a link outage", 0);
     restart_traffic(4);
     cycles(4600);
     set_link(1);
@@ -1002,10 +1149,14 @@
       background_traffic(4, 25);
     join_none
     cycles(2500);
+    read_retain_peak("before a core reset with the RX clocks stopped", value);
+    if (value == 0)
+      report_error("before a core reset with the RX clocks stopped: RETAIN_PEAK is 0 with traffic running");
     rx_clock_run = '{0, 0};
     cycles(30);
     traffic_on = 0;
     core_reset_pulse(core_reset_min);
+    first_peak_read("first read after a core reset with the RX clocks stopped", 0);
     cycles(200);
     rx_clock_run = '{1, 1};
     restart_traffic(4);
@@ -1072,6 +1223,18 @@
       cycles(200 + $urandom % 300);
     end
 
+    // a fabric reset leaves RETAIN_PEAK as it is, while the count goes on rising
+    begin
+      logic [31:0] value;
+      read_retain_peak("before a fabric reset in traffic", value);
+      if (value == 0)
+        report_error("before a fabric reset in traffic: RETAIN_PEAK is 0 with traffic running");
+      fabric_reset_assert();
+      #(fabric_reset_min);
+      fabric_reset_release();
+      read_retain_peak("first read after a fabric reset in traffic", value);
+    end
+
     // a fabric reset leaves DROP_COUNT as it is, and drops during it are counted
     begin
       logic [31:0] count_before;
@@ -1091,6 +1254,61 @@
     end
     stop_traffic_and_commit();
     check_queue_registers();
+    test_peak_fabric_reset();
+  endtask
+
+  // With the ring empty, a fabric reset must leave RETAIN_PEAK exactly as it was, and a clearing
+  // write cut by a fabric reset takes effect at most once: the register then reads its old value
+  // or the count of the write's cycle, which is 0. Each case first leaves a peak of its own.
+  task automatic test_peak_fabric_reset();
+    logic [31:0] previous;
+    logic [31:0] value;
+    int kept;
+    int cleared;
+
+    read_retain_peak("ring empty, before a fabric reset", previous);
+    fabric_reset_assert();
+    #(fabric_reset_min);
+    fabric_reset_release();
+    expect_retain_peak("ring empty, first read after a fabric reset", int'(previous));
+
+    kept = 0;
+    cleared = 0;
+    for (int k = 0; k < 8; k++) begin
+      logic [31:0] rdata;
+      bit error;
+      int waits;
+      bit aborted;
+      clear_retain_peak();
+      push_append(k % 4, 300 + $urandom % 700, 1);
+      wait_committed(8000);
+      read_retain_peak($sformatf("clear cut by a fabric reset, case %0d, before", k), previous);
+      if (previous == 0)
+        report_error($sformatf("clear cut by a fabric reset, case %0d: no line was retained", k));
+      fork
+        u_ahb.transfer(1, REG_RETAIN_PEAK, 3'd2, 2'b10, $urandom, rdata, error, waits, aborted);
+        begin
+          @(posedge fabric_clk);
+          repeat (k / 2) @(posedge fabric_clk);
+          if (k % 2)
+            #(fabric_period / 2);
+          #(0.2);
+          fabric_reset_assert();
+        end
+      join
+      #(fabric_reset_min);
+      fabric_reset_release();
+      peak_maybe_cleared($realtime);
+      read_retain_peak($sformatf("clear cut by a fabric reset, case %0d, first read after it", k), value);
+      if (value == previous)
+        kept++;
+      else if (value == 0)
+        cleared++;
+      else
+        report_error($sformatf("clear cut by a fabric reset, case %0d: RETAIN_PEAK %0d, neither %0d nor 0", k, value, previous));
+    end
+    $display("bench: RETAIN_PEAK clears cut by a fabric reset: %0d kept the old value, %0d cleared", kept, cleared);
+    settle_retain_peak();
   endtask
 
   // minimum-length resets, alone and together, at each cycle of a register transfer
@@ -1148,6 +1366,7 @@
       if (kind != 1) begin
         wait_core_ready();
         reg_expect(target, 32'h0);
+        expect_retain_peak($sformatf("reset case %0d, after the core reset", k), 0);
       end
       else begin
         reg_read(target, value);
@@ -1253,6 +1472,7 @@
     reg_expect(REG_QUEUE_ENABLE, 32'h0);
     reg_expect(REG_REJECT_COUNT, 32'h0);
     reg_expect(REG_DROP_COUNT, 32'h0);
+    expect_retain_peak("reset value", 0);
     for (int q = 0; q < num_queues; q++) begin
       reg_expect(queue_reg(q, QREG_COMMITTED_SEQ), 32'hFFFF_FFFF);
       reg_expect(queue_reg(q, QREG_NEXT_SEQ), 32'h0);
@@ -1307,8 +1527,8 @@
     expect_error_transfer(1, 12'h012, 3'd2, "misaligned write");
     expect_error_transfer(1, 12'h103, 3'd2, "misaligned write");
     reg_expect(REG_QUEUE_ENABLE, 32'h0);
-    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h060, 12'h080, 12'h0A0, 12'h0FC,
-                 12'h114, 12'h118, 12'h11C, 12'h1F4, 12'hFFC, 12'h800, 12'h820};
+    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h080,
+                 12'h0A0, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h1F4, 12'hFFC, 12'h800, 12'h820, 12'h824};
     unmapped.push_back(queue_reg(num_queues, QREG_RING_BASE));
     unmapped.push_back(queue_reg(num_queues, QREG_COMMITTED_SEQ));
     unmapped.push_back(queue_reg(15, QREG_NEXT_SEQ));
@@ -1368,9 +1588,43 @@
     cycles(200);
     check_queue_registers();
     reg_expect(REG_LINK_STATUS, 32'h0000_0001, 32'hFFFF_00FF);
+    test_peak_registers();
     test_drop_cases();
   endtask
 
+  // RETAIN_PEAK access rules, with the ring empty and a peak left by the traffic before
+  task automatic test_peak_registers();
+    logic [31:0] peak;
+    read_retain_peak("after the register traffic", peak);
+    if (peak == 0)
+      report_error("after the register traffic: RETAIN_PEAK is 0, though lines were sent");
+    expect_error_transfer(1, REG_RETAIN_PEAK, 3'd0, "byte write");
+    expect_error_transfer(1, REG_RETAIN_PEAK, 3'd1, "halfword write");
+    expect_error_transfer(1, REG_RETAIN_PEAK + 12'h2, 3'd2, "misaligned write");
+    expect_error_transfer(0, REG_RETAIN_PEAK + 12'h1, 3'd2, "misaligned read");
+    expect_retain_peak("after writes that got ERROR", int'(peak));
+
+    // a clear touches no other counter
+    reg_write(REG_RETAIN_PEAK, 32'hFFFF_FFFF);
+    expect_retain_peak("after a clearing write of all ones", 0);
+    reg_expect(REG_REJECT_COUNT, reject_count);
+    check_drops("DROP_COUNT after a RETAIN_PEAK write");
+
+    // and no other clear touches it
+    final_batches(16'h000F);
+    wait_committed(10000);
+    read_retain_peak("after more traffic", peak);
+    if (peak == 0)
+      report_error("after more traffic: RETAIN_PEAK is 0, though lines were sent");
+    clear_drop_count(32'h0);
+    reg_write(REG_REJECT_COUNT, 32'h0);
+    reject_count = 0;
+    reg_write(REG_QUEUE_ENABLE, 32'(enable_mask));
+    expect_retain_peak("after clearing writes to DROP_COUNT and REJECT_COUNT", int'(peak));
+    reg_write(REG_RETAIN_PEAK, 32'h0000_0080);
+    expect_retain_peak("after a clearing write of 0x80", 0);
+  endtask
+
   // DROP_COUNT cases with the RX lanes on one clock, so that beats sent in one cycle are popped
   // in one cycle. Checked exactly, against the model and against the increment that each case
   // must give: drops of the guard, of old and duplicate tags, of old epochs and tags beyond the
@@ -1513,13 +1767,20 @@
     wait_committed(10000);
     check_queue_registers();
 
-    // completions held: the flush table and then the retain ring fill
+    // completions held: the flush table and then the retain ring fill, with RETAIN_PEAK read
+    // on the way up
+    clear_retain_peak();
+    expect_retain_peak("empty ring after a clear", 0);
     hold_completions = 1;
     u_partner.flushes_in_hold = 0;
     for (int i = 0; i < 80; i++)
       push_append(i % 3, 64, 1);
     for (int i = 0; i < 12; i++)
       push_append(0, 4096, 0);
+    peak_sampling = 1;
+    fork
+      sample_retain_peak("retain ring filling", 120, 0);
+    join_none
     stalled = 0;
     while (stalled < 1500) begin
       longint beats_before;
@@ -1527,6 +1788,7 @@
       @(posedge core_clk);
       stalled = (beats_accepted == beats_before) ? stalled + 1 : 0;
     end
+    stop_sampling();
     if (u_partner.flushes_in_hold != FLUSH_TABLE_ENTRIES)
       report_error($sformatf("%0d flushes sent with completions held, expected %0d", u_partner.flushes_in_hold,
                              FLUSH_TABLE_ENTRIES));
@@ -1536,11 +1798,25 @@
                              value[23:16], RETAIN_LINES));
     if (append_queue.size() == 0 && !append_busy)
       report_error("retain ring never filled");
+    expect_retain_peak("full ring", RETAIN_LINES);
+
+    // a clear with the ring full takes the full count of its own cycle
+    clear_retain_peak();
+    reg_read(REG_LINK_STATUS, value);
+    if (value[23:16] != RETAIN_LINES)
+      report_error($sformatf("LINK_STATUS shows %0d retained lines after the clear, expected %0d", value[23:16], RETAIN_LINES));
+    expect_retain_peak("full ring after a clear", RETAIN_LINES);
+
+    // released: the count falls to 0 and the peak stays
     hold_completions = 0;
     wait_appends_sent();
     final_batches(16'h0007);
     wait_committed(20000);
     check_queue_registers();
+    reg_expect(REG_LINK_STATUS, 32'h0000_0001, 32'hFFFF_00FF);
+    expect_retain_peak("ring emptied after the release", RETAIN_LINES);
+    clear_retain_peak();
+    expect_retain_peak("ring emptied, after a clear", 0);
 
     // flush serials wrap: short batches, reordered completions and copies that return
     // long after their table entry has been reused
