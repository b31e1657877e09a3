{
  "top": "ofe",
  "files": [
    "rtl/ofe_sync.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_sram_256x32.sv",
    "rtl/ofe_sram_64x256.sv",
    "rtl/ofe_recip.sv",
    "rtl/ofe_seed.sv",
    "rtl/ofe_tensor_stream.sv",
    "rtl/ofe_tensor_gradient.sv",
    "rtl/ofe_tensor_sum.sv",
    "rtl/ofe_tensor_inverse.sv",
    "rtl/ofe_tensor.sv",
    "rtl/ofe_ring.sv",
    "rtl/ofe_warp_rf.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_loader_band.sv",
    "rtl/ofe_loader.sv",
    "rtl/ofe_sequencer_fill.sv",
    "rtl/ofe_sequencer_table.sv",
    "rtl/ofe_sequencer_flow.sv",
    "rtl/ofe_sequencer.sv",
    "rtl/ofe_flow_writer.sv",
    "rtl/ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ofe_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=clamp",
      "+test=boundary",
      "+test=offsets",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=reach",
      "+test=core_states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_per_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
