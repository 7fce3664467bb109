{
  "top": "tfp_partition",
  "files": [
    "rtl/tfp_clock_gate.sv",
    "rtl/tfp_sram_2p256x32.sv",
    "rtl/tfp_sram_1p512x64.sv",
    "rtl/tfp_sram_1p64x64.sv",
    "rtl/tfp_capture.sv",
    "rtl/tfp_ring_writer.sv",
    "rtl/tfp_trigger_queue.sv",
    "rtl/tfp_window_loader.sv",
    "rtl/tfp_fit_lane.sv",
    "rtl/tfp_reciprocal.sv",
    "rtl/tfp_fit_update.sv",
    "rtl/tfp_fit_control.sv",
    "rtl/tfp_fit_engine.sv",
    "rtl/tfp_result_port.sv",
    "rtl/tfp_config_port.sv",
    "rtl/tfp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_smp",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfp_tb",
    "files": [
      "rtl/tfp_sync.sv",
      "rtl/tfp_reset_sync.sv",
      "rtl/tfp_clock_mux.sv",
      "rtl/tfp_clock_reset.sv",
      "rtl/tfp_apb_regs.sv",
      "rtl/tfp_config_bridge.sv",
      "rtl/tfp_timestamp.sv",
      "rtl/tfp_merge.sv",
      "rtl/tfp_correction.sv",
      "rtl/tfp_event_fifo.sv",
      "rtl/tfp_readout.sv",
      "rtl/tfp_top.sv",
      "tb/tfp_bench_pkg.sv",
      "tb/tfp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_partition_0",
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=sync",
      "+test=cluster",
      "+test=reset_core",
      "+test=reset_ro",
      "+test=reset_apb",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=loader",
      "+test=fifo",
      "+test=commit",
      "+test=isolated"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfp_partition/settings.tcl",
    "sdc": [
      "constraints/tfp_partition.func.sdc",
      "constraints/tfp_partition.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
