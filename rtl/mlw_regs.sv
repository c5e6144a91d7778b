module mlw_regs #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                       fabric_clk,
  input  logic                       fabric_rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_mode,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,
  input  logic                       clk,
  input  logic                       rst_n,
  output logic [NUM_QUEUES-1:0]      queue_enable,
  input  logic                       link_up,
  input  logic                       replaying,
  input  logic                       guard_active,
  input  logic [7:0]                 epoch,
  input  logic [7:0]                 retained_lines,
  input  logic                       append_reject,
  input  logic [NUM_QUEUES-1:0][31:0] next_seq,
  input  logic [NUM_QUEUES-1:0][31:0] next_line_seq,
  input  logic [NUM_QUEUES-1:0][31:0] committed_seq,
  output logic                       seq_write,
  output logic [3:0]                 seq_write_queue,
  output logic [31:0]                seq_write_value,
  output logic                       line_seq_write,
  output logic [3:0]                 line_seq_write_queue,
  output logic [31:0]                line_seq_write_value,
  output logic                       desc_access,
  output logic                       desc_access_write,
  output logic [3:0]                 desc_access_queue,
  output logic                       desc_access_word,
  output logic [31:0]                desc_access_wdata,
  input  logic                       desc_access_done,
  input  logic [31:0]                desc_access_rdata
);

  // resets of both domains, each seen in both clocks
  logic fabric_rst_sync_n;
  logic core_ready;
  logic fabric_ready;

  mlw_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  mlw_reset_sync u_core_ready_sync (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_ready)
  );

  mlw_reset_sync u_fabric_ready_sync (
    .clk       (clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_ready)
  );

  // crossing
  logic        request_toggle;
  logic [3:0]  request_register;
  logic [3:0]  request_queue;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_data;

  mlw_regs_ahb #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ahb (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_sync_n),
    .core_ready         (core_ready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .request_toggle     (request_toggle),
    .request_register   (request_register),
    .request_queue      (request_queue),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  mlw_regs_core #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fabric_ready         (fabric_ready),
    .request_toggle       (request_toggle),
    .request_register     (request_register),
    .request_queue        (request_queue),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_error       (response_error),
    .response_data        (response_data),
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

endmodule
