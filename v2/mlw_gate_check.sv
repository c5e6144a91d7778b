// every clock gate's enable against the specification's table, bound into the units of release 2.0
// under the lockstep bench; a gate that opened more often than specified would change no output, so
// the bench alone cannot see it. A check starts once its expected enable is known after reset.

module mlw_framer_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        line_valid,
  input logic        line_batch_end,
  input logic        fetch_start,
  input logic [7:0]  drain_position,
  input logic [3:0]  batch_write,
  input logic [63:0] tag_gate_enable,
  input logic [15:0] batch_gate_enable,
  input logic        group_gate_enable
);

  logic [63:0] expected_tag;
  logic [15:0] expected_batch;

  for (genvar k = 0; k < 64; k++) begin : gen_tag
    assign expected_tag[k] = line_valid && drain_position[6:1] == 6'(k);
    assert property (@(posedge clk) !$isunknown(expected_tag[k]) |-> tag_gate_enable[k] == expected_tag[k]);
  end

  for (genvar e = 0; e < 16; e++) begin : gen_batch
    assign expected_batch[e] = line_valid && line_batch_end && batch_write == 4'(e);
    assert property (@(posedge clk) !$isunknown(expected_batch[e]) |-> batch_gate_enable[e] == expected_batch[e]);
  end

  assert property (@(posedge clk) !$isunknown(fetch_start) |-> group_gate_enable == fetch_start);

endmodule

module mlw_ingress_gate_check #(
  parameter int NUM_QUEUES = 9
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  seq_write,
  input logic [3:0]            seq_write_queue,
  input logic                  seq_take,
  input logic [3:0]            append_queue,
  input logic                  fifo_wen,
  input logic [6:0]            write_pointer,
  input logic [NUM_QUEUES-1:0] seq_gate_enable,
  input logic [15:0]           side_gate_enable
);

  logic [NUM_QUEUES-1:0] expected_seq;
  logic [15:0]           expected_side;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : gen_seq
    assign expected_seq[q] = !rst_n || (seq_write && seq_write_queue == 4'(q)) || (seq_take && append_queue == 4'(q));
    assert property (@(posedge clk) !$isunknown(expected_seq[q]) |-> seq_gate_enable[q] == expected_seq[q]);
  end

  for (genvar k = 0; k < 16; k++) begin : gen_side
    assign expected_side[k] = fifo_wen && write_pointer[5:2] == 4'(k);
    assert property (@(posedge clk) !$isunknown(expected_side[k]) |-> side_gate_enable[k] == expected_side[k]);
  end

endmodule

module mlw_packer_gate_check #(
  parameter int NUM_QUEUES = 9
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  align_close_first,
  input logic                  align_close_second,
  input logic [3:0]            align_queue,
  input logic [3:0]            align_slot_first,
  input logic [3:0]            align_slot_second,
  input logic                  line_seq_write,
  input logic [3:0]            line_seq_write_queue,
  input logic [NUM_QUEUES-1:0] line_seq_gate_enable,
  input logic [15:0]           entry_gate_enable
);

  logic [NUM_QUEUES-1:0] expected_line_seq;
  logic [15:0]           expected_entry;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : gen_line_seq
    assign expected_line_seq[q] = !rst_n || (align_close_first && align_queue == 4'(q))
                                  || (line_seq_write && line_seq_write_queue == 4'(q));
    assert property (@(posedge clk) !$isunknown(expected_line_seq[q]) |-> line_seq_gate_enable[q] == expected_line_seq[q]);
  end

  for (genvar s = 0; s < 16; s++) begin : gen_entry
    assign expected_entry[s] = (align_close_first && align_slot_first == 4'(s))
                               || (align_close_second && align_slot_second == 4'(s));
    assert property (@(posedge clk) !$isunknown(expected_entry[s]) |-> entry_gate_enable[s] == expected_entry[s]);
  end

endmodule

module mlw_commit_gate_check #(
  parameter int NUM_QUEUES = 9
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  seq_write,
  input logic                  data_valid,
  input logic                  drain_valid,
  input logic                  drain_batch_end,
  input logic [3:0]            drain_queue,
  input logic                  committed_gate_enable,
  input logic [NUM_QUEUES-1:0] record_gate_enable
);

  logic                  expected_committed;
  logic [NUM_QUEUES-1:0] expected_record;

  assign expected_committed = !rst_n || seq_write || data_valid;
  assert property (@(posedge clk) !$isunknown(expected_committed) |-> committed_gate_enable == expected_committed);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : gen_record
    assign expected_record[q] = drain_valid && drain_batch_end && drain_queue == 4'(q);
    assert property (@(posedge clk) !$isunknown(expected_record[q]) |-> record_gate_enable[q] == expected_record[q]);
  end

endmodule

// the macro gates open exactly with the port that they clock
module mlw_port_gate_check (
  input logic       clk,
  input logic [1:0] port_enable,
  input logic [1:0] gate_enable
);

  assert property (@(posedge clk) !$isunknown(port_enable) |-> gate_enable == port_enable);

endmodule

bind mlw_framer mlw_framer_gate_check u_gate_check (.*);
bind mlw_ingress mlw_ingress_gate_check #(.NUM_QUEUES(NUM_QUEUES)) u_gate_check (.*);
bind mlw_packer mlw_packer_gate_check #(.NUM_QUEUES(NUM_QUEUES)) u_gate_check (.*);
bind mlw_commit mlw_commit_gate_check #(.NUM_QUEUES(NUM_QUEUES)) u_gate_check (.*);
bind mlw_rf_64x64 mlw_port_gate_check u_gate_check (
  .clk         (clk),
  .port_enable ({wen, ren}),
  .gate_enable ({u_write_gate.enable, u_read_gate.enable})
);
bind mlw_ram_64x28 mlw_port_gate_check u_gate_check (
  .clk         (clk),
  .port_enable ({ce, ce}),
  .gate_enable ({u_clock_gate.enable, u_clock_gate.enable})
);
