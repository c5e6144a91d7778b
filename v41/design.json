{
  "top": "mlw",
  "files": [
    "build/mlw_v41/src/rtl/mlw_sync.sv",
    "build/mlw_v41/src/rtl/mlw_reset_sync.sv",
    "build/mlw_v41/src/rtl/mlw_clock_gate.sv",
    "build/mlw_v41/src/rtl/mlw_clk_fwd.sv",
    "build/mlw_v41/src/rtl/mlw_ram_256x128.sv",
    "build/mlw_v41/src/rtl/mlw_rf_128x64.sv",
    "build/mlw_v41/src/rtl/mlw_rf_64x64.sv",
    "build/mlw_v41/src/rtl/mlw_ram_64x28.sv",
    "build/mlw_v41/src/rtl/mlw_ram_32x46.sv",
    "build/mlw_v41/src/rtl/mlw_crc32c.sv",
    "build/mlw_v41/src/rtl/mlw_ingress.sv",
    "build/mlw_v41/src/rtl/mlw_packer.sv",
    "build/mlw_v41/src/rtl/mlw_framer.sv",
    "build/mlw_v41/src/rtl/mlw_tx_lane.sv",
    "build/mlw_v41/src/rtl/mlw_rx_lane_fifo.sv",
    "build/mlw_v41/src/rtl/mlw_rx_lane.sv",
    "build/mlw_v41/src/rtl/mlw_commit.sv",
    "build/mlw_v41/src/rtl/mlw_queue_table.sv",
    "build/mlw_v41/src/rtl/mlw_regs_ahb.sv",
    "build/mlw_v41/src/rtl/mlw_regs_core.sv",
    "build/mlw_v41/src/rtl/mlw_regs.sv",
    "build/mlw_v41/src/rtl/mlw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_fclk[0]",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rx_fclk[1]",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlw_tb",
    "files": [
      "build/mlw_v4/src/model/mlw_ref_pkg.sv",
      "build/mlw_v4/src/tb/mlw_bench_pkg.sv",
      "build/mlw_v4/src/tb/mlw_append_driver.sv",
      "build/mlw_v4/src/tb/mlw_ahb_master.sv",
      "build/mlw_v4/src/tb/mlw_link_partner.sv",
      "build/mlw_v4/src/tb/mlw_commit_monitor.sv",
      "build/mlw_v4/src/tb/mlw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=all_queues +period_ns=0.833",
      "+test=short_batches +period_ns=0.833",
      "+test=retrain +seed=3 +period_ns=0.833",
      "+test=core_reset +seed=4 +period_ns=0.833",
      "+test=fabric_reset +seed=5 +period_ns=0.833",
      "+test=reset_min +seed=6 +period_ns=0.833",
      "+test=registers +period_ns=0.833",
      "+test=wrap +seed=7 +period_ns=0.833",
      "+test=idle +seed=8 +period_ns=0.833"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/mlw_v4/src/model/mlw_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mlw_v3_func.sdc",
      "constraints/mlw_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle_4k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
