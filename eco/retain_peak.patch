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
@@ -103,6 +104,7 @@
   logic [31:0] read_value;
   logic [31:0] reject_count;
   logic [31:0] drop_count;
+  logic [7:0]  retain_peak;
 
   always_comb begin
     read_value = '0;
@@ -112,6 +114,7 @@
       REGISTER_REJECT_COUNT: read_value = reject_count;
       REGISTER_CONFIG: read_value[7:0] = 8'(NUM_QUEUES);
       REGISTER_DROP_COUNT: read_value = drop_count;
+      REGISTER_RETAIN_PEAK: read_value[7:0] = retain_peak;
       REGISTER_NEXT_SEQ: read_value = next_seq[access_queue];
       REGISTER_NEXT_LINE_SEQ: read_value = next_line_seq[access_queue];
       REGISTER_COMMITTED_SEQ: read_value = committed_seq[access_queue];
@@ -215,6 +218,22 @@
     end
   end
 
+  // retain peak: the largest retained count since the last clearing write or core reset; the count of
+  // the cycle in which the core domain performs a clearing write is taken after the clear
+  logic peak_clear;
+  logic peak_take;
+
+  assign peak_clear = perform && access_write && access_register == REGISTER_RETAIN_PEAK;
+  assign peak_take = peak_clear || retained_lines > retain_peak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      retain_peak <= '0;
+    end else if (peak_take) begin
+      retain_peak <= retained_lines;
+    end
+  end
+
   // sequence writes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
