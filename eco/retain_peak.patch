--- a/rtl/mlw_regs_ahb.sv
+++ b/rtl/mlw_regs_ahb.sv
@@ -61,7 +61,8 @@
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
   assign transfer_legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
   assign local_select = ahb_haddr[11:3] == 9'd0;
-  assign global_select = ahb_haddr[11:4] == 8'h01 || ahb_haddr[11:2] == 10'h008;
+  // 0x010 to 0x01C, DROP_COUNT at 0x020 and RETAIN_PEAK at 0x024
+  assign global_select = ahb_haddr[11:4] == 8'h01 || ahb_haddr[11:3] == 9'h004;
   assign queue_slot = ahb_haddr[11:5] - 7'd8;
   assign queue_select = (ahb_haddr[11:8] != 4'd0) && (queue_slot < 7'(NUM_QUEUES)) && (ahb_haddr[4:2] <= 3'd4);
   assign core_select = global_select || queue_select;
--- a/rtl/mlw_regs_core.sv
+++ b/rtl/mlw_regs_core.sv
@@ -43,6 +43,7 @@
   localparam logic [3:0] REGISTER_REJECT_COUNT = 4'h2;
   localparam logic [3:0] REGISTER_CONFIG = 4'h3;
   localparam logic [3:0] REGISTER_DROP_COUNT = 4'h4;
+  localparam logic [3:0] REGISTER_RETAIN_PEAK = 4'h5;
   localparam logic [3:0] REGISTER_RING_BASE = 4'h8;
   localparam logic [3:0] REGISTER_RING_CONFIG = 4'h9;
   localparam logic [3:0] REGISTER_NEXT_SEQ = 4'hA;
@@ -103,6 +104,19 @@
   logic [31:0] read_value;
   logic [31:0] reject_count;
   logic [31:0] drop_count;
+  logic [7:0]  retain_peak;
+  logic        peak_read;
+
+  // A queue register is read for queues 0 to 8 only, as the fabric half sends no higher queue number
+  // with registers 8 to 12. Release 2.0 left the other queue numbers undefined, and its layout reads
+  // there entry 8, with entry (queue - 8) joined by OR above bit 0; release 2.1 changes that layout in
+  // metal alone, so it states those values rather than leave them free.
+  function automatic logic [31:0] queue_word(input logic [NUM_QUEUES-1:0][31:0] words, input logic [3:0] queue);
+    if (queue < 4'(NUM_QUEUES)) begin
+      return words[queue];
+    end
+    return words[8] | {words[queue[2:0]][31:1], 1'b0};
+  endfunction
 
   always_comb begin
     read_value = '0;
@@ -112,9 +126,9 @@
       REGISTER_REJECT_COUNT: read_value = reject_count;
       REGISTER_CONFIG: read_value[7:0] = 8'(NUM_QUEUES);
       REGISTER_DROP_COUNT: read_value = drop_count;
-      REGISTER_NEXT_SEQ: read_value = next_seq[access_queue];
-      REGISTER_NEXT_LINE_SEQ: read_value = next_line_seq[access_queue];
-      REGISTER_COMMITTED_SEQ: read_value = committed_seq[access_queue];
+      REGISTER_NEXT_SEQ: read_value = queue_word(next_seq, access_queue);
+      REGISTER_NEXT_LINE_SEQ: read_value = queue_word(next_line_seq, access_queue);
+      REGISTER_COMMITTED_SEQ: read_value = queue_word(committed_seq, access_queue);
       default: read_value = '0;
     endcase
   end
@@ -158,6 +172,13 @@
     end
   end
 
+  // RETAIN_PEAK joins the response in the cycle after the decode, which reads 0 for it, because the
+  // decode cycle's read path has no room left; the fabric half takes the response at least two
+  // fabric_clk edges after the acknowledge toggle, long after that cycle
+  always_ff @(posedge clk) begin
+    peak_read <= state == STATE_DECODE && access_register == REGISTER_RETAIN_PEAK;
+  end
+
   always_ff @(posedge clk) begin
     if (state == STATE_DECODE) begin
       response_error <= write_refused;
@@ -165,6 +186,8 @@
     end else if (state == STATE_DESCRIPTOR && desc_access_done) begin
       response_error <= 1'b0;
       response_data <= desc_access_rdata;
+    end else if (peak_read) begin
+      response_data[7:0] <= response_data[7:0] | retain_peak;
     end
   end
 
@@ -215,6 +238,25 @@
     end
   end
 
+  // retain peak, a cycle behind the retained count, whose subtractor ends late in the cycle; the copy
+  // needs no reset, since the count is 0 in the core reset
+  logic [7:0] retained_lines_q;
+  logic       peak_clear;
+
+  assign peak_clear = perform && access_write && access_register == REGISTER_RETAIN_PEAK;
+
+  always_ff @(posedge clk) begin
+    retained_lines_q <= retained_lines;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || peak_clear) begin
+      retain_peak <= '0;
+    end else if (retained_lines_q > retain_peak) begin
+      retain_peak <= retained_lines_q;
+    end
+  end
+
   // sequence writes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
