{
  "top": "ntt_tile",
  "files": [
    "build/eco/src/rtl/ntt_pkg.sv",
    "build/eco/src/rtl/ntt_roots_pkg.sv",
    "build/eco/src/rtl/ntt_tile.sv",
    "build/eco/src/rtl/ntt_input_station.sv",
    "build/eco/src/rtl/ntt_beat_buffer.sv",
    "build/eco/src/rtl/ntt_sequencer.sv",
    "build/eco/src/rtl/ntt_command_delay.sv",
    "build/eco/src/rtl/ntt_crossbar.sv",
    "build/eco/src/rtl/ntt_output_station.sv",
    "build/eco/src/rtl/ntt_ahb_slave.sv",
    "build/eco/src/rtl/ntt_registers.sv",
    "build/eco/src/rtl/ntt_sync.sv",
    "build/eco/src/rtl/ntt_key_stream.sv",
    "build/eco/src/rtl/ntt_lane.sv",
    "build/eco/src/rtl/ntt_lane_control.sv",
    "build/eco/src/rtl/ntt_sram_256x64.sv",
    "build/eco/src/rtl/ntt_clock_gate.sv",
    "build/eco/src/rtl/ntt_twiddle_stage.sv",
    "build/eco/src/rtl/ntt_engine.sv",
    "build/eco/src/rtl/ntt_butterfly_stage.sv",
    "build/eco/src/rtl/ntt_weight_stage.sv",
    "build/eco/src/rtl/ntt_pair_buffer.sv",
    "build/eco/src/rtl/ntt_exchange.sv",
    "build/eco/src/rtl/ntt_mont_mul.sv",
    "build/eco/src/rtl/ntt_mod_add.sv",
    "build/eco/src/rtl/ntt_mod_sub.sv",
    "build/eco/src/rtl/ntt_delay.sv",
    "build/eco/src/rtl/ntt_valid_delay.sv"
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
      "build/eco/src/tb/ntt_tb_keystream.sv",
      "build/eco/src/tb/ntt_tile_tb.sv"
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
      "+test=resets_together",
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
