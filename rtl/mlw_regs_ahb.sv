module mlw_regs_ahb #(
  parameter int NUM_QUEUES = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are answered alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request_toggle,
  output logic [3:0]  request_register,
  output logic [3:0]  request_queue,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5701;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_WRITE_DATA,
    STATE_WAIT_CORE
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  mlw_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // address phase decode
  logic       transfer;
  logic       transfer_legal;
  logic       local_select;
  logic       global_select;
  logic       queue_select;
  logic [6:0] queue_slot;
  logic       core_select;
  logic       start_error;
  logic       start_core;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign transfer_legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign local_select = ahb_haddr[11:3] == 9'd0;
  assign global_select = ahb_haddr[11:4] == 8'h01;
  assign queue_slot = ahb_haddr[11:5] - 7'd8;
  assign queue_select = (ahb_haddr[11:8] != 4'd0) && (queue_slot < 7'(NUM_QUEUES)) && (ahb_haddr[4:2] <= 3'd4);
  assign core_select = global_select || queue_select;
  assign start_error = transfer && (!transfer_legal || !(local_select || core_select) || (core_select && !core_ready));
  assign start_core = transfer && transfer_legal && core_select && core_ready;

  // data phase
  logic request_open;
  logic request_launch;

  assign request_open = request_toggle != acknowledge_sync;
  assign request_launch = core_ready && ((state == STATE_IDLE && start_core && !ahb_hwrite) || state == STATE_WRITE_DATA);

  // ready stays low in reset so that no transfer is taken and lost before the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_error) begin
            state <= STATE_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (start_core) begin
            state <= ahb_hwrite ? STATE_WRITE_DATA : STATE_WAIT_CORE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        STATE_ERROR: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end

        STATE_WRITE_DATA: begin
          if (!core_ready) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= STATE_WAIT_CORE;
          end
        end

        STATE_WAIT_CORE: begin
          if (!core_ready || (!request_open && response_error)) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!request_open) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && transfer && local_select && !ahb_hwrite) begin
      ahb_hrdata <= ahb_haddr[2] ? {31'd0, core_ready} : ID_VALUE;
    end else if (state == STATE_WAIT_CORE && !request_open) begin
      ahb_hrdata <= response_data;
    end
  end

  // request toggle, cleared by either reset
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // request word, held while the request is open
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start_core) begin
      request_register <= queue_select ? {1'b1, ahb_haddr[4:2]} : {2'b00, ahb_haddr[3:2]};
      request_queue <= queue_slot[3:0];
      request_write <= ahb_hwrite;
    end
    if (state == STATE_WRITE_DATA) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // interface checks
  assert property (@(posedge clk) disable iff (!rst_n) request_launch |-> !request_open);
  assert property (@(posedge clk) disable iff (!rst_n || !core_ready)
    request_open |=> $stable(request_register) && $stable(request_queue) && $stable(request_write));
  assert property (@(posedge clk) disable iff (!rst_n || !core_ready)
    request_open && request_write |=> $stable(request_wdata));
  assert property (@(posedge clk) disable iff (!rst_n) ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);

endmodule
