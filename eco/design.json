{
  "top": "lathe_ras",
  "files": [
    "build/eco/src/rtl/ras_sync.v",
    "build/eco/src/rtl/ras_clock_gate.v",
    "build/eco/src/rtl/ras_clock_inv.v",
    "build/eco/src/rtl/ras_clock_mux.v",
    "build/eco/src/rtl/ras_sram_64x256.v",
    "build/eco/src/rtl/ras_sram_256x32.v",
    "build/eco/src/rtl/ras_fifo_ram.v",
    "build/eco/src/rtl/ras_clk_rst.v",
    "build/eco/src/rtl/ras_rd_lane.v",
    "build/eco/src/rtl/ras_rs_dec.v",
    "build/eco/src/rtl/ras_rs_enc.v",
    "build/eco/src/rtl/ras_wr_lane.v",
    "build/eco/src/rtl/ras_line_buf.v",
    "build/eco/src/rtl/ras_rsp.v",
    "build/eco/src/rtl/ras_csr.v",
    "build/eco/src/rtl/ras_slot_pool.v",
    "build/eco/src/rtl/ras_lane_ctl.v",
    "build/eco/src/rtl/ras_copy_window.v",
    "build/eco/src/rtl/ras_host.v",
    "build/eco/src/rtl/ras_sched.v",
    "build/eco/src/rtl/ras_scrub.v",
    "build/eco/src/rtl/ras_spare.v",
    "build/eco/src/rtl/ras_err_log.v",
    "build/eco/src/rtl/lathe_ras.v"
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
      "build/eco/src/tb/lathe_ras_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb",
      "build/eco/src/model"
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
  "model": "build/eco/src/model/ras_ref.svh",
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
