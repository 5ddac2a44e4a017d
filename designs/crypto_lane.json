{
  "top": "crypto_lane",
  "files": [
    "rtl/common/we_pkg.sv",
    "rtl/common/aes_sbox.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/lane/gf64_multiply.sv",
    "rtl/lane/hash_unit.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/line_tracker.sv",
    "rtl/lane/round_unit.sv",
    "rtl/lane/sbox_output.sv",
    "rtl/lane/sbox_products.sv",
    "rtl/lane/tweak_unit.sv",
    "rtl/lane/crypto_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "write_engine_tb",
    "files": [
      "rtl/common/sram_64x256.sv",
      "rtl/mac/axi_master.sv",
      "rtl/mac/input_queue.sv",
      "rtl/mac/line_buffer.sv",
      "rtl/mac/mac_cache.sv",
      "rtl/mac/order_tracker.sv",
      "rtl/mac/small_fifo.sv",
      "rtl/mac/writeback_buffer.sv",
      "rtl/mac/mac_partition.sv",
      "rtl/top/completion_arbiter.sv",
      "rtl/top/config_unit.sv",
      "rtl/top/ingress_stage.sv",
      "rtl/top/key_expander.sv",
      "rtl/top/lane_tracker.sv",
      "rtl/top/line_distributor.sv",
      "rtl/top/line_link.sv",
      "rtl/top/packet_queue.sv",
      "rtl/top/reset_stage.sv",
      "rtl/top/staging_buffer.sv",
      "rtl/top/transmit_pipe.sv",
      "rtl/top/write_engine.sv",
      "tb/we_reference.sv",
      "tb/axi_memory.sv",
      "tb/write_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flush_order",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_pt",
      "+test=reset_both",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=throughput",
      "+test=pending_ways"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/we_model",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crypto_lane/setup.tcl",
    "sdc": [
      "constraints/crypto_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
