module mlw_regs_core #(
  parameter int NUM_QUEUES = 14
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fabric_ready,
  input  logic                       request_toggle,
  input  logic [3:0]                 request_register,
  input  logic [3:0]                 request_queue,
  input  logic                       request_write,
  input  logic [31:0]                request_wdata,
  output logic                       acknowledge_toggle,
  output logic                       response_error,
  output logic [31:0]                response_data,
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

  localparam logic [3:0] REGISTER_QUEUE_ENABLE = 4'h0;
  localparam logic [3:0] REGISTER_LINK_STATUS = 4'h1;
  localparam logic [3:0] REGISTER_REJECT_COUNT = 4'h2;
  localparam logic [3:0] REGISTER_CONFIG = 4'h3;
  localparam logic [3:0] REGISTER_RING_BASE = 4'h8;
  localparam logic [3:0] REGISTER_RING_CONFIG = 4'h9;
  localparam logic [3:0] REGISTER_NEXT_SEQ = 4'hA;
  localparam logic [3:0] REGISTER_NEXT_LINE_SEQ = 4'hB;
  localparam logic [3:0] REGISTER_COMMITTED_SEQ = 4'hC;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_DESCRIPTOR
  } state_t;

  state_t state;
  logic   request_sync;
  logic   handshake_reset;

  mlw_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // the fabric reset clears this half too, so an abandoned request is never performed
  assign handshake_reset = !rst_n || !fabric_ready;

  // request word, taken once the toggle has been synchronized
  logic [3:0]  access_register;
  logic [3:0]  access_queue;
  logic        access_write;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_sync != acknowledge_toggle) begin
      access_register <= request_register;
      access_queue <= request_queue;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // decode
  logic        perform;
  logic        descriptor_select;
  logic [15:0] enable_wide;
  logic        protected_select;
  logic        write_refused;

  assign enable_wide = 16'(queue_enable);

  assign perform = state == STATE_DECODE && fabric_ready;
  assign descriptor_select = access_register == REGISTER_RING_BASE || access_register == REGISTER_RING_CONFIG;
  assign protected_select = descriptor_select || access_register == REGISTER_NEXT_SEQ || access_register == REGISTER_NEXT_LINE_SEQ;
  assign write_refused = access_write && protected_select && enable_wide[access_queue];

  // read value
  logic [31:0] read_value;
  logic [31:0] reject_count;

  always_comb begin
    read_value = '0;
    case (access_register)
      REGISTER_QUEUE_ENABLE: read_value[NUM_QUEUES-1:0] = queue_enable;
      REGISTER_LINK_STATUS: read_value = {8'd0, retained_lines, epoch, 5'd0, guard_active, replaying, link_up};
      REGISTER_REJECT_COUNT: read_value = reject_count;
      REGISTER_CONFIG: read_value[7:0] = 8'(NUM_QUEUES);
      REGISTER_NEXT_SEQ: read_value = next_seq[access_queue];
      REGISTER_NEXT_LINE_SEQ: read_value = next_line_seq[access_queue];
      REGISTER_COMMITTED_SEQ: read_value = committed_seq[access_queue];
      default: read_value = '0;
    endcase
  end

  // handshake and response
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      state <= STATE_IDLE;
      acknowledge_toggle <= 1'b0;
      desc_access <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_sync != acknowledge_toggle) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (descriptor_select && !write_refused) begin
            state <= STATE_DESCRIPTOR;
            desc_access <= 1'b1;
          end else begin
            state <= STATE_IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end

        STATE_DESCRIPTOR: begin
          if (desc_access_done) begin
            state <= STATE_IDLE;
            desc_access <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      response_error <= write_refused;
      response_data <= read_value;
    end else if (state == STATE_DESCRIPTOR && desc_access_done) begin
      response_error <= 1'b0;
      response_data <= desc_access_rdata;
    end
  end

  // queue enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enable <= '0;
    end else if (perform && access_write && access_register == REGISTER_QUEUE_ENABLE) begin
      queue_enable <= access_wdata[NUM_QUEUES-1:0];
    end
  end

  // reject counter
  // a reject in the cycle of a clearing write is counted after the clear, so none is lost
  logic reject_clear;

  assign reject_clear = perform && access_write && access_register == REGISTER_REJECT_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_count <= '0;
    end else if (reject_clear) begin
      reject_count <= {31'd0, append_reject};
    end else if (append_reject && reject_count != '1) begin
      reject_count <= reject_count + 32'd1;
    end
  end

  // sequence writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_write <= 1'b0;
      line_seq_write <= 1'b0;
    end else begin
      seq_write <= perform && access_write && access_register == REGISTER_NEXT_SEQ && !write_refused;
      line_seq_write <= perform && access_write && access_register == REGISTER_NEXT_LINE_SEQ && !write_refused;
    end
  end

  assign seq_write_queue = access_queue;
  assign seq_write_value = access_wdata;
  assign line_seq_write_queue = access_queue;
  assign line_seq_write_value = access_wdata;

  // descriptor access, held until done
  assign desc_access_write = access_write;
  assign desc_access_queue = access_queue;
  assign desc_access_word = access_register[0];
  assign desc_access_wdata = access_wdata;

  // interface checks
  assert property (@(posedge clk) disable iff (handshake_reset) state != STATE_IDLE |-> access_queue < 4'(NUM_QUEUES) || !access_register[3]);
  assert property (@(posedge clk) disable iff (handshake_reset)
    desc_access && !desc_access_done |=> desc_access && $stable(access_register) && $stable(access_queue) && $stable(access_write));
  assert property (@(posedge clk) disable iff (handshake_reset)
    desc_access && desc_access_write && !desc_access_done |=> $stable(access_wdata));
  assert property (@(posedge clk) disable iff (!rst_n) seq_write |-> !enable_wide[seq_write_queue]);
  assert property (@(posedge clk) disable iff (!rst_n) line_seq_write |-> !enable_wide[line_seq_write_queue]);

endmodule
