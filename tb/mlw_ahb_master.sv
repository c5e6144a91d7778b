module mlw_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import mlw_ref_pkg::*;
  import mlw_bench_pkg::*;

  localparam int HANG_CYCLES = 400;

  bit      busy = 0;
  int      last_waits = 0;

  bit trace = 0;

  always @(negedge clk)
    if (trace)
      $display("ahb %0.1f sel %b addr %03h trans %b write %b size %0d | ready %b resp %b rdata %08h",
               $realtime, hsel, haddr, htrans, hwrite, hsize, hreadyout, hresp, hrdata);

  initial begin
    trace = $test$plusargs("ahb_trace");
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    busy = 0;
  end

  function automatic void idle_bus();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 12'($urandom);
  endfunction

  // one transfer, aborted when a fabric reset cuts it
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [1:0] trans, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int waits,
                          output bit aborted);
    bit error_first;
    if (busy)
      report_error("bench issued two AHB transfers at once");
    busy = 1;
    error = 0;
    error_first = 0;
    waits = 0;
    aborted = 0;
    rdata = 'x;

    // inputs change and outputs are read at the falling edge, half a cycle from the slave's edge
    @(negedge clk);
    hsel = 1;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    while (hreadyout !== 1'b1) begin
      @(negedge clk);
      if (fabric_in_reset) begin
        aborted = 1;
        break;
      end
    end

    // data phase
    if (!aborted) begin
      @(negedge clk);
      idle_bus();
      hwdata = write ? wdata : 32'($urandom);
      forever begin
        if (fabric_in_reset) begin
          aborted = 1;
          break;
        end
        if (hreadyout === 1'b1) begin
          if (hresp === 1'b1) begin
            error = 1;
            if (!error_first)
              report_error($sformatf("AHB %s %03h: ERROR response without its first cycle",
                                     write ? "write" : "read", addr));
          end
          else if (hresp !== 1'b0)
            report_error($sformatf("AHB %s %03h: HRESP unknown", write ? "write" : "read", addr));
          else if (error_first)
            report_error($sformatf("AHB %s %03h: first ERROR cycle followed by OKAY",
                                   write ? "write" : "read", addr));
          rdata = hrdata;
          break;
        end
        else if (hreadyout !== 1'b0)
          report_error($sformatf("AHB %s %03h: HREADYOUT unknown", write ? "write" : "read", addr));
        if (hresp === 1'b1)
          error_first = 1;
        else
          waits++;
        if (waits > HANG_CYCLES) begin
          report_error($sformatf("AHB %s %03h hangs", write ? "write" : "read", addr));
          aborted = 1;
          break;
        end
        @(negedge clk);
      end
    end

    if (aborted)
      idle_bus();
    if (!aborted && !write && !error && $isunknown(rdata))
      report_error($sformatf("AHB read %03h returned unknown bits %08h", addr, rdata));
    last_waits = waits;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int waits;
    bit aborted;
    transfer(1, addr, 3'd2, 2'b10, wdata, rdata, error, waits, aborted);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    int waits;
    bit aborted;
    transfer(0, addr, 3'd2, 2'b10, 32'h0, rdata, error, waits, aborted);
  endtask

endmodule
