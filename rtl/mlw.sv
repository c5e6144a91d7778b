module mlw #(
  parameter int NUM_QUEUES = 9
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         wc_app_valid,
  output logic         wc_app_ready,
  input  logic [63:0]  wc_app_desc,
  input  logic [127:0] wc_app_data,
  output logic         wc_commit_valid,
  output logic [3:0]   wc_commit_queue,
  output logic [31:0]  wc_commit_seq,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic [3:0]   tx_fclk,
  output logic [39:0]  tx0_data,
  output logic         tx0_valid,
  output logic [39:0]  tx1_data,
  output logic         tx1_valid,
  output logic [39:0]  tx2_data,
  output logic         tx2_valid,
  output logic [39:0]  tx3_data,
  output logic         tx3_valid,

  input  logic [1:0]   rx_fclk,
  input  logic [19:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic [19:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         phy_link_up,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset and link status
  logic core_rst_sync_n;
  logic link_up;

  mlw_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  mlw_sync u_link_sync (
    .clk (core_clk),
    .d   (phy_link_up),
    .q   (link_up)
  );

  // append path
  logic [NUM_QUEUES-1:0]        queue_enable;
  logic                         seq_write;
  logic [3:0]                   seq_write_queue;
  logic [31:0]                  seq_write_value;
  logic [NUM_QUEUES-1:0][31:0]  next_seq;
  logic                         append_reject;

  logic                         beat_valid;
  logic                         beat_ready;
  logic [127:0]                 beat_data;
  logic [3:0]                   beat_queue;
  logic [4:0]                   beat_bytes;
  logic [1:0]                   beat_kind;
  logic                         beat_batch_end;

  mlw_ingress #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .wc_app_valid    (wc_app_valid),
    .wc_app_ready    (wc_app_ready),
    .wc_app_desc     (wc_app_desc),
    .wc_app_data     (wc_app_data),
    .queue_enable    (queue_enable),
    .seq_write       (seq_write),
    .seq_write_queue (seq_write_queue),
    .seq_write_value (seq_write_value),
    .next_seq        (next_seq),
    .append_reject   (append_reject),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_queue      (beat_queue),
    .beat_bytes      (beat_bytes),
    .beat_kind       (beat_kind),
    .beat_batch_end  (beat_batch_end)
  );

  // packer
  logic                         close_valid;
  logic                         close_ready;
  logic [3:0]                   close_queue;
  logic [NUM_QUEUES-1:0]        line_open;
  logic                         touch_valid;
  logic [3:0]                   touch_queue;
  logic                         line_seq_write;
  logic [3:0]                   line_seq_write_queue;
  logic [31:0]                  line_seq_write_value;
  logic [NUM_QUEUES-1:0][31:0]  next_line_seq;

  logic [3:0]                   pack_wen;
  logic [3:0][6:0]              pack_waddr;
  logic [3:0][63:0]             pack_wdata;
  logic [3:0][63:0]             pack_wmask;
  logic [3:0]                   pack_ren;
  logic [3:0][6:0]              pack_raddr;
  logic [3:0][63:0]             pack_rdata;

  logic                         line_valid;
  logic                         line_ready;
  logic [3:0]                   line_slot;
  logic [3:0]                   line_queue;
  logic [31:0]                  line_seq;
  logic [8:0]                   line_fill;
  logic                         line_batch_end;
  logic [31:0]                  line_batch_seq;
  logic                         slot_free_valid;
  logic [3:0]                   slot_free;

  mlw_packer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_packer (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_queue           (beat_queue),
    .beat_bytes           (beat_bytes),
    .beat_kind            (beat_kind),
    .beat_batch_end       (beat_batch_end),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_queue          (close_queue),
    .line_open            (line_open),
    .touch_valid          (touch_valid),
    .touch_queue          (touch_queue),
    .line_seq_write       (line_seq_write),
    .line_seq_write_queue (line_seq_write_queue),
    .line_seq_write_value (line_seq_write_value),
    .next_line_seq        (next_line_seq),
    .pack_wen             (pack_wen),
    .pack_waddr           (pack_waddr),
    .pack_wdata           (pack_wdata),
    .pack_wmask           (pack_wmask),
    .line_valid           (line_valid),
    .line_ready           (line_ready),
    .line_slot            (line_slot),
    .line_queue           (line_queue),
    .line_seq             (line_seq),
    .line_fill            (line_fill),
    .line_batch_end       (line_batch_end),
    .line_batch_seq       (line_batch_seq),
    .slot_free_valid      (slot_free_valid),
    .slot_free            (slot_free)
  );

  // pack banks, written by the packer and drained by the framer
  for (genvar bank = 0; bank < 4; bank++) begin : gen_pack
    mlw_rf_128x64 u_pack_bank (
      .clk     (core_clk),
      .scan_en (scan_en),
      .wen     (pack_wen[bank]),
      .waddr   (pack_waddr[bank]),
      .wdata   (pack_wdata[bank]),
      .wmask   (pack_wmask[bank]),
      .ren     (pack_ren[bank]),
      .raddr   (pack_raddr[bank]),
      .rdata   (pack_rdata[bank])
    );
  end

  // framer and retain ring
  logic                         drain_valid;
  logic [7:0]                   drain_pos;
  logic [3:0]                   drain_queue;
  logic                         drain_batch_end;
  logic [31:0]                  drain_batch_seq;
  logic [7:0]                   retain_head;
  logic [7:0]                   retain_tail;
  logic                         desc_read;
  logic [3:0]                   desc_read_queue;
  logic [31:0]                  desc_ring_base;
  logic [4:0]                   desc_ring_log2;
  logic                         flush_allowed;
  logic                         flush_table_full;
  logic                         flush_request;
  logic [7:0]                   flush_pointer;
  logic                         flush_after_batch;
  logic [3:0]                   flush_queue;
  logic [31:0]                  flush_batch_seq;
  logic [11:0]                  flush_tag;
  logic [7:0]                   epoch;
  logic                         replaying;
  logic                         tx_beat_valid;
  logic [159:0]                 tx_beat_data;

  mlw_framer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_framer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_slot         (line_slot),
    .line_queue        (line_queue),
    .line_seq          (line_seq),
    .line_fill         (line_fill),
    .line_batch_end    (line_batch_end),
    .line_batch_seq    (line_batch_seq),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .pack_ren          (pack_ren),
    .pack_raddr        (pack_raddr),
    .pack_rdata        (pack_rdata),
    .drain_valid       (drain_valid),
    .drain_pos         (drain_pos),
    .drain_queue       (drain_queue),
    .drain_batch_end   (drain_batch_end),
    .drain_batch_seq   (drain_batch_seq),
    .retain_head       (retain_head),
    .retain_tail       (retain_tail),
    .desc_read         (desc_read),
    .desc_read_queue   (desc_read_queue),
    .desc_ring_base    (desc_ring_base),
    .desc_ring_log2    (desc_ring_log2),
    .next_line_seq     (next_line_seq),
    .flush_allowed     (flush_allowed),
    .flush_table_full  (flush_table_full),
    .flush_request     (flush_request),
    .flush_pointer     (flush_pointer),
    .flush_after_batch (flush_after_batch),
    .flush_queue       (flush_queue),
    .flush_batch_seq   (flush_batch_seq),
    .flush_tag         (flush_tag),
    .epoch             (epoch),
    .replaying         (replaying),
    .beat_valid        (tx_beat_valid),
    .beat_data         (tx_beat_data)
  );

  // TX lanes at the east pins
  logic [3:0][39:0] tx_lane_data;
  logic [3:0]       tx_lane_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_tx
    mlw_tx_lane u_tx_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .beat_valid (tx_beat_valid),
      .beat_data  (tx_beat_data[40*lane +: 40]),
      .tx_data    (tx_lane_data[lane]),
      .tx_valid   (tx_lane_valid[lane]),
      .tx_fclk    (tx_fclk[lane])
    );
  end

  assign tx0_data  = tx_lane_data[0];
  assign tx0_valid = tx_lane_valid[0];
  assign tx1_data  = tx_lane_data[1];
  assign tx1_valid = tx_lane_valid[1];
  assign tx2_data  = tx_lane_data[2];
  assign tx2_valid = tx_lane_valid[2];
  assign tx3_data  = tx_lane_data[3];
  assign tx3_valid = tx_lane_valid[3];

  // RX lanes and the commit tracker
  logic [1:0]       completion_valid;
  logic [1:0]       completion_ready;
  logic [1:0][19:0] completion_data;

  mlw_rx_lane u_rx_lane0 (
    .rx_fclk          (rx_fclk[0]),
    .rx_valid         (rx0_valid),
    .rx_data          (rx0_data),
    .phy_link_up      (phy_link_up),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .completion_valid (completion_valid[0]),
    .completion_ready (completion_ready[0]),
    .completion_data  (completion_data[0])
  );

  mlw_rx_lane u_rx_lane1 (
    .rx_fclk          (rx_fclk[1]),
    .rx_valid         (rx1_valid),
    .rx_data          (rx1_data),
    .phy_link_up      (phy_link_up),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .completion_valid (completion_valid[1]),
    .completion_ready (completion_ready[1]),
    .completion_data  (completion_data[1])
  );

  logic                         guard_active;
  logic [NUM_QUEUES-1:0][31:0]  committed_seq;

  mlw_commit #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_commit (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .link_up           (link_up),
    .completion_valid  (completion_valid),
    .completion_ready  (completion_ready),
    .completion_data   (completion_data),
    .drain_valid       (drain_valid),
    .drain_pos         (drain_pos),
    .drain_queue       (drain_queue),
    .drain_batch_end   (drain_batch_end),
    .drain_batch_seq   (drain_batch_seq),
    .retain_head       (retain_head),
    .flush_request     (flush_request),
    .flush_pointer     (flush_pointer),
    .flush_after_batch (flush_after_batch),
    .flush_queue       (flush_queue),
    .flush_batch_seq   (flush_batch_seq),
    .flush_allowed     (flush_allowed),
    .flush_table_full  (flush_table_full),
    .flush_tag         (flush_tag),
    .epoch             (epoch),
    .guard_active      (guard_active),
    .seq_write         (seq_write),
    .seq_write_queue   (seq_write_queue),
    .seq_write_value   (seq_write_value),
    .committed_seq     (committed_seq),
    .wc_commit_valid   (wc_commit_valid),
    .wc_commit_queue   (wc_commit_queue),
    .wc_commit_seq     (wc_commit_seq)
  );

  // queue descriptors and idle closing
  logic                         desc_access;
  logic                         desc_access_write;
  logic [3:0]                   desc_access_queue;
  logic                         desc_access_word;
  logic [31:0]                  desc_access_wdata;
  logic                         desc_access_done;
  logic [31:0]                  desc_access_rdata;

  mlw_queue_table #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_queue_table (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .queue_enable      (queue_enable),
    .line_open         (line_open),
    .touch_valid       (touch_valid),
    .touch_queue       (touch_queue),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close_queue       (close_queue),
    .desc_read         (desc_read),
    .desc_read_queue   (desc_read_queue),
    .desc_ring_base    (desc_ring_base),
    .desc_ring_log2    (desc_ring_log2),
    .desc_access       (desc_access),
    .desc_access_write (desc_access_write),
    .desc_access_queue (desc_access_queue),
    .desc_access_word  (desc_access_word),
    .desc_access_wdata (desc_access_wdata),
    .desc_access_done  (desc_access_done),
    .desc_access_rdata (desc_access_rdata)
  );

  // registers on the fabric clock
  logic [7:0] retained_lines;

  assign retained_lines = retain_tail - retain_head;

  mlw_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .core_rst_n           (core_rst_n),
    .scan_mode            (scan_mode),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .queue_enable         (queue_enable),
    .link_up              (link_up),
    .replaying            (replaying),
    .guard_active         (guard_active),
    .epoch                (epoch),
    .retained_lines       (retained_lines),
    .append_reject        (append_reject),
    .next_seq             (next_seq),
    .next_line_seq        (next_line_seq),
    .committed_seq        (committed_seq),
    .seq_write            (seq_write),
    .seq_write_queue      (seq_write_queue),
    .seq_write_value      (seq_write_value),
    .line_seq_write       (line_seq_write),
    .line_seq_write_queue (line_seq_write_queue),
    .line_seq_write_value (line_seq_write_value),
    .desc_access          (desc_access),
    .desc_access_write    (desc_access_write),
    .desc_access_queue    (desc_access_queue),
    .desc_access_word     (desc_access_word),
    .desc_access_wdata    (desc_access_wdata),
    .desc_access_done     (desc_access_done),
    .desc_access_rdata    (desc_access_rdata)
  );

  // scan chains are stitched after placement; scan_in is read only there
  assign scan_out = '0;

endmodule
