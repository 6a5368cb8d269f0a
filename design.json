{
  "top": "bcu_top",
  "files": [
    "rtl/bcu_broadcast_quarter.sv",
    "rtl/bcu_broadcast_root.sv",
    "rtl/bcu_clock_gate.sv",
    "rtl/bcu_constant_store.sv",
    "rtl/bcu_estimate.sv",
    "rtl/bcu_input_register.sv",
    "rtl/bcu_input_stage.sv",
    "rtl/bcu_limb_buffer.sv",
    "rtl/bcu_output_buffer.sv",
    "rtl/bcu_output_pipeline.sv",
    "rtl/bcu_reset_sync.sv",
    "rtl/bcu_reset_tree.sv",
    "rtl/bcu_ring_entry.sv",
    "rtl/bcu_ring_return.sv",
    "rtl/bcu_sequencer.sv",
    "rtl/bcu_spine_port.sv",
    "rtl/bcu_sram_64x256.sv",
    "rtl/bcu_stall_tree.sv",
    "rtl/bcu_sync.sv",
    "rtl/bcu_tile.sv",
    "rtl/bcu_tile_accumulator.sv",
    "rtl/bcu_tile_adder.sv",
    "rtl/bcu_tile_barrett.sv",
    "rtl/bcu_tile_carry.sv",
    "rtl/bcu_tile_correction.sv",
    "rtl/bcu_tile_csa_tree.sv",
    "rtl/bcu_tile_multiply.sv",
    "rtl/bcu_tile_ring_node.sv",
    "rtl/bcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcu_top_tb",
    "files": [
      "tb/bcu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arithmetic",
      "+test=backpressure_l1",
      "+test=backpressure_l32",
      "+test=ring",
      "+test=stop",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=ring_reset +verilator+rand+reset+2",
      "+test=ring_reset_entry +verilator+rand+reset+2",
      "+test=both_resets +seed=7 +verilator+rand+reset+2",
      "+test=handshake +verilator+rand+reset+2",
      "+test=constant_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bcu_model.py",
  "macros": [
    "fakeram7_64x256",
    "bcu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bcu_top/config.mk",
    "sdc": [
      "flow/bcu_top/bcu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_residues_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
