module mlw_commit_monitor (
  input  logic        clk,
  input  logic        commit_valid,
  input  logic [3:0]  commit_queue,
  input  logic [31:0] commit_seq,
  input  logic        app_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import mlw_ref_pkg::*;
  import mlw_bench_pkg::*;

  int reset_cycles = 0;
  int run_cycles = 0;
  bit trace = 0;
  initial trace = $test$plusargs("latency_trace");

  always @(negedge clk) begin
    if (core_in_reset) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles > 3) begin
        if (commit_valid !== 1'b0)
          report_error($sformatf("wc_commit_valid is %b during core reset", commit_valid));
        if (app_ready !== 1'b0)
          report_error($sformatf("wc_app_ready is %b during core reset", app_ready));
      end
    end
    else begin
      reset_cycles = 0;
      run_cycles++;
      if (run_cycles > 1) begin
        if ($isunknown(commit_valid))
          report_error("wc_commit_valid unknown");
        if ($isunknown(app_ready))
          report_error("wc_app_ready unknown");
        if (commit_valid === 1'b1) begin
          if ($isunknown({commit_queue, commit_seq}))
            report_error("wc_commit report has unknown bits");
          if (trace)
            $display("commit %0.3f queue %0d seq %0h", $realtime - core_high, commit_queue, commit_seq);
          check_commit(int'(commit_queue), commit_seq);
          note_commit(int'(commit_queue), commit_seq, $realtime - core_high);
        end
        check_latency($realtime - core_high);
      end
    end
  end

endmodule
