--- a/rtl/mlw.sv
+++ b/rtl/mlw.sv
@@ -320,6 +320,7 @@
 
   logic                         guard_active;
   logic [NUM_QUEUES-1:0][31:0]  committed_seq;
+  logic [1:0]                   completion_drop;
 
   mlw_commit #(
     .NUM_QUEUES (NUM_QUEUES)
@@ -329,6 +330,7 @@
     .link_up           (link_up),
     .completion_valid  (completion_valid),
     .completion_ready  (completion_ready),
+    .completion_drop   (completion_drop),
     .completion_data   (completion_data),
     .drain_valid       (drain_valid),
     .drain_pos         (drain_pos),
@@ -420,6 +422,7 @@
     .epoch                (epoch),
     .retained_lines       (retained_lines),
     .append_reject        (append_reject),
+    .completion_drop      (completion_drop),
     .next_seq             (next_seq),
     .next_line_seq        (next_line_seq),
     .committed_seq        (committed_seq),
--- a/rtl/mlw_commit.sv
+++ b/rtl/mlw_commit.sv
@@ -6,6 +6,7 @@
   input  logic                        link_up,
   input  logic [1:0]                  completion_valid,
   output logic [1:0]                  completion_ready,
+  output logic [1:0]                  completion_drop,
   input  logic [1:0][19:0]            completion_data,
   input  logic                        drain_valid,
   input  logic [7:0]                  drain_pos,
@@ -199,6 +200,14 @@
       candidate_tag <= pop_data[lane_pick][11:0];
   end
 
+  // dropped completions, registered here because the register core is placed away from the tracker
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      completion_drop <= 2'b00;
+    else
+      completion_drop <= pop_valid & ~lane_keep;
+  end
+
   // accept engine: own entry, then the superseded entries [old flush_head, t)
   logic        walk_active;
   logic [11:0] walk_tag;
--- a/rtl/mlw_regs.sv
+++ b/rtl/mlw_regs.sv
@@ -24,6 +24,7 @@
   input  logic [7:0]                 epoch,
   input  logic [7:0]                 retained_lines,
   input  logic                       append_reject,
+  input  logic [1:0]                 completion_drop,
   input  logic [NUM_QUEUES-1:0][31:0] next_seq,
   input  logic [NUM_QUEUES-1:0][31:0] next_line_seq,
   input  logic [NUM_QUEUES-1:0][31:0] committed_seq,
@@ -125,6 +126,7 @@
     .epoch                (epoch),
     .retained_lines       (retained_lines),
     .append_reject        (append_reject),
+    .completion_drop      (completion_drop),
     .next_seq             (next_seq),
     .next_line_seq        (next_line_seq),
     .committed_seq        (committed_seq),
--- a/rtl/mlw_regs_ahb.sv
+++ b/rtl/mlw_regs_ahb.sv
@@ -61,7 +61,7 @@
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
   assign transfer_legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
   assign local_select = ahb_haddr[11:3] == 9'd0;
-  assign global_select = ahb_haddr[11:4] == 8'h01;
+  assign global_select = ahb_haddr[11:4] == 8'h01 || ahb_haddr[11:2] == 10'h008;
   assign queue_slot = ahb_haddr[11:5] - 7'd8;
   assign queue_select = (ahb_haddr[11:8] != 4'd0) && (queue_slot < 7'(NUM_QUEUES)) && (ahb_haddr[4:2] <= 3'd4);
   assign core_select = global_select || queue_select;
@@ -147,7 +147,7 @@
   // request word, held while the request is open
   always_ff @(posedge clk) begin
     if (state == STATE_IDLE && start_core) begin
-      request_register <= queue_select ? {1'b1, ahb_haddr[4:2]} : {2'b00, ahb_haddr[3:2]};
+      request_register <= queue_select ? {1'b1, ahb_haddr[4:2]} : {1'b0, ahb_haddr[5], ahb_haddr[3:2]};
       request_queue <= queue_slot[3:0];
       request_write <= ahb_hwrite;
     end
--- a/rtl/mlw_regs_core.sv
+++ b/rtl/mlw_regs_core.sv
@@ -19,6 +19,7 @@
   input  logic [7:0]                 epoch,
   input  logic [7:0]                 retained_lines,
   input  logic                       append_reject,
+  input  logic [1:0]                 completion_drop,
   input  logic [NUM_QUEUES-1:0][31:0] next_seq,
   input  logic [NUM_QUEUES-1:0][31:0] next_line_seq,
   input  logic [NUM_QUEUES-1:0][31:0] committed_seq,
@@ -41,6 +42,7 @@
   localparam logic [3:0] REGISTER_LINK_STATUS = 4'h1;
   localparam logic [3:0] REGISTER_REJECT_COUNT = 4'h2;
   localparam logic [3:0] REGISTER_CONFIG = 4'h3;
+  localparam logic [3:0] REGISTER_DROP_COUNT = 4'h4;
   localparam logic [3:0] REGISTER_RING_BASE = 4'h8;
   localparam logic [3:0] REGISTER_RING_CONFIG = 4'h9;
   localparam logic [3:0] REGISTER_NEXT_SEQ = 4'hA;
@@ -100,6 +102,7 @@
   // read value
   logic [31:0] read_value;
   logic [31:0] reject_count;
+  logic [31:0] drop_count;
 
   always_comb begin
     read_value = '0;
@@ -108,6 +111,7 @@
       REGISTER_LINK_STATUS: read_value = {8'd0, retained_lines, epoch, 5'd0, guard_active, replaying, link_up};
       REGISTER_REJECT_COUNT: read_value = reject_count;
       REGISTER_CONFIG: read_value[7:0] = 8'(NUM_QUEUES);
+      REGISTER_DROP_COUNT: read_value = drop_count;
       REGISTER_NEXT_SEQ: read_value = next_seq[access_queue];
       REGISTER_NEXT_LINE_SEQ: read_value = next_line_seq[access_queue];
       REGISTER_COMMITTED_SEQ: read_value = committed_seq[access_queue];
@@ -189,6 +193,28 @@
     end
   end
 
+  // drop counter
+  // up to two drops a cycle; drops in the cycle of a clearing write are counted after the clear
+  logic        drop_clear;
+  logic [1:0]  drop_number;
+  logic [32:0] drop_sum;
+
+  assign drop_clear = perform && access_write && access_register == REGISTER_DROP_COUNT;
+  assign drop_number = {1'b0, completion_drop[1]} + {1'b0, completion_drop[0]};
+  assign drop_sum = {1'b0, drop_count} + {31'd0, drop_number};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_count <= '0;
+    end else if (drop_clear) begin
+      drop_count <= {30'd0, drop_number};
+    end else if (drop_sum[32]) begin
+      drop_count <= '1;
+    end else begin
+      drop_count <= drop_sum[31:0];
+    end
+  end
+
   // sequence writes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
