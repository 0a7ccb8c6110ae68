{
  "top": "lathe_ras",
  "files": [
    "rtl/ras_sync.v",
    "rtl/ras_clock_gate.v",
    "rtl/ras_clock_inv.v",
    "rtl/ras_clock_mux.v",
    "rtl/ras_sram_64x256.v",
    "rtl/ras_sram_256x32.v",
    "rtl/ras_fifo_ram.v",
    "rtl/ras_clk_rst.v",
    "rtl/ras_rd_lane.v",
    "rtl/ras_rs_dec.v",
    "rtl/ras_rs_enc.v",
    "rtl/ras_wr_lane.v",
    "rtl/ras_line_buf.v",
    "rtl/ras_rsp.v",
    "rtl/ras_csr.v",
    "rtl/ras_slot_pool.v",
    "rtl/ras_lane_ctl.v",
    "rtl/ras_copy_window.v",
    "rtl/ras_host.v",
    "rtl/ras_sched.v",
    "rtl/ras_scrub.v",
    "rtl/ras_spare.v",
    "rtl/lathe_ras.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_b",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lathe_ras_tb",
    "files": [
      "tb/lathe_ras_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ecc",
      "+test=scrub",
      "+test=migrate",
      "+test=migrate_race",
      "+test=count_storm",
      "+test=count_drain",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=csr",
      "+test=phase_sync"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ras_ref.svh",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
