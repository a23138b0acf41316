{
  "top": "stowage_dfe",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/async_fifo.sv",
    "rtl/converter_receive.sv",
    "rtl/farrow_datapath.sv",
    "rtl/farrow_resampler.sv",
    "rtl/quantizer.sv",
    "rtl/delay_line.sv",
    "rtl/tile_switch.sv",
    "rtl/tile_config.sv",
    "rtl/tile_word_buffer.sv",
    "rtl/tile_scheduler.sv",
    "rtl/tile_correlator.sv",
    "rtl/tile_metric.sv",
    "rtl/tile_peak_detector.sv",
    "rtl/tile_report_slots.sv",
    "rtl/processing_tile.sv",
    "rtl/burst_buffer.sv",
    "rtl/output_scheduler.sv",
    "rtl/baseband_port.sv",
    "rtl/ring_node.sv",
    "rtl/register_bridge.sv",
    "rtl/stowage_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_converter",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_baseband",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_converter_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_baseband_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stowage_dfe_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/fakeram_256x128.sv",
      "tb/converter_driver.sv",
      "tb/ring_master.sv",
      "tb/baseband_monitor.sv",
      "tb/stowage_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=reset_converter+reset_converter_short+reset_converter_fetch",
      "+test=reset_core",
      "+test=reset_baseband+reset_short+reset_baseband_double+reset_baseband_wait",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=ring",
      "+test=config+context_enable",
      "+test=remap",
      "+test=load+restart_capture+disable_capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "processing_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stowage_dfe/config.mk",
    "sdc": [
      "constraints/stowage_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A new digital front-end for flexible reception in software defined radio",
      "Multiservice Digital Distributed Antenna Systems"
    ]
  }
}