{
  "top": "ranging_modem",
  "files": [
    "rtl/ranging_modem_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/code_generator.sv",
    "rtl/complex_multiplier.sv",
    "rtl/config_copy.sv",
    "rtl/frame_pipeline.sv",
    "rtl/link_crossing.sv",
    "rtl/outbound_arbiter.sv",
    "rtl/packet_buffer.sv",
    "rtl/parser_copy.sv",
    "rtl/peak_search.sv",
    "rtl/permutation_network.sv",
    "rtl/phasor_mixer.sv",
    "rtl/phasor_rom.sv",
    "rtl/radix4_lane.sv",
    "rtl/ranging_modem.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_loader.sv",
    "rtl/sequencer_state_copy.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/table_access.sv",
    "rtl/time_tagger.sv",
    "rtl/track_loop_copy.sv",
    "rtl/tracking_channel.sv",
    "rtl/transform_engine.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "ranging_modem_tb",
    "files": [
      "tb/ranging_modem_tb_pkg.sv",
      "tb/ranging_modem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=epoch",
      "+test=tables",
      "+test=slots",
      "+test=backpressure",
      "+test=resets",
      "+test=packets",
      "+test=edges",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ranging_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
