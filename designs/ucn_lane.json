{
  "top": "ucn_lane",
  "files": [
    "rtl/ucn_pkg.sv",
    "rtl/ucn_lane.sv",
    "rtl/ucn_sample_fifo.sv",
    "rtl/ucn_tap_bank.sv",
    "rtl/ucn_filter.sv",
    "rtl/ucn_complex_mult.sv",
    "rtl/ucn_csa_tree.sv",
    "rtl/ucn_gray_pointer.sv",
    "rtl/ucn_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "adc_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "ucn_tb",
    "files": [
      "rtl/ucn_align_ram.sv",
      "rtl/ucn_chain_align.sv",
      "rtl/ucn_chain_path.sv",
      "rtl/ucn_clock_gate.sv",
      "rtl/ucn_clock_mux.sv",
      "rtl/ucn_gram_engine.sv",
      "rtl/ucn_gram_multiplier.sv",
      "rtl/ucn_gram_products.sv",
      "rtl/ucn_gram_ram.sv",
      "rtl/ucn_lane_sum.sv",
      "rtl/ucn_link_regfile.sv",
      "rtl/ucn_link_rx.sv",
      "rtl/ucn_link_tx.sv",
      "rtl/ucn_registers.sv",
      "rtl/ucn_reset_sync.sv",
      "rtl/ucn_root_cluster.sv",
      "rtl/ucn_schedule.sv",
      "rtl/ucn_slot_writer.sv",
      "rtl/ucn_tap_loader.sv",
      "rtl/ucn_tap_ram.sv",
      "rtl/ucn_top.sv",
      "tb/ucn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=lanes",
      "+test=window +seed=1",
      "+test=window +seed=2",
      "+test=taps",
      "+test=gram",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_min +seed=3",
      "+test=fifo"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ucn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucn_lane/config.mk",
    "sdc": [
      "constraints/ucn_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}