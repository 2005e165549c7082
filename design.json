{
  "top": "ucn_top",
  "files": [
    "rtl/ucn_pkg.sv",
    "rtl/ucn_lane.sv",
    "rtl/ucn_sample_fifo.sv",
    "rtl/ucn_tap_bank.sv",
    "rtl/ucn_filter.sv",
    "rtl/ucn_complex_mult.sv",
    "rtl/ucn_csa_tree.sv",
    "rtl/ucn_gray_pointer.sv",
    "rtl/ucn_sync.sv",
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
    "rtl/ucn_top.sv"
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
    },
    {
      "port": "chain_rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "chain_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_chain_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_chain_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ucn_tb",
    "files": [
      "tb/ucn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=lanes",
      "+test=window +seed=1",
      "+test=window +seed=2",
      "+test=taps",
      "+test=gram",
      "+test=resets",
      "+test=reset_min",
      "+test=fifo",
      "+test=resync",
      "+test=slot_length"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ucn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "ucn_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucn_top/config.mk",
    "sdc": [
      "constraints/ucn_top/func.sdc"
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