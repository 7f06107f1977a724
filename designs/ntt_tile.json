{
  "top": "ntt_tile",
  "files": [
    "rtl/ntt_pkg.sv",
    "rtl/ntt_roots_pkg.sv",
    "rtl/ntt_tile.sv",
    "rtl/ntt_input_station.sv",
    "rtl/ntt_beat_buffer.sv",
    "rtl/ntt_sequencer.sv",
    "rtl/ntt_command_delay.sv",
    "rtl/ntt_crossbar.sv",
    "rtl/ntt_output_station.sv",
    "rtl/ntt_ahb_slave.sv",
    "rtl/ntt_registers.sv",
    "rtl/ntt_sync.sv",
    "rtl/ntt_key_stream.sv",
    "rtl/ntt_lane.sv",
    "rtl/ntt_lane_control.sv",
    "rtl/ntt_sram_256x64.sv",
    "rtl/ntt_clock_gate.sv",
    "rtl/ntt_twiddle_stage.sv",
    "rtl/ntt_engine.sv",
    "rtl/ntt_butterfly_stage.sv",
    "rtl/ntt_weight_stage.sv",
    "rtl/ntt_pair_buffer.sv",
    "rtl/ntt_exchange.sv",
    "rtl/ntt_mont_mul.sv",
    "rtl/ntt_mod_add.sv",
    "rtl/ntt_mod_sub.sv",
    "rtl/ntt_delay.sv",
    "rtl/ntt_valid_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ntt_tile_tb",
    "files": [
      "tb/ntt_tb_keystream.sv",
      "tb/ntt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=keystream",
      "+test=lone",
      "+test=size1024",
      "+test=inverse",
      "+test=mixed",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=resets_together +then=reset_read",
      "+test=ahb +then=idle",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "fakeram_256x64",
    "ntt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ntt_tile/config.mk",
    "sdc": [
      "constraints/ntt_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
