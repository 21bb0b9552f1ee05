{
  "top": "rockjumper",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/link_input.sv",
    "rtl/link_fifo.sv",
    "rtl/deinterleave.sv",
    "rtl/rotation_writer.sv",
    "rtl/rotation_banks.sv",
    "rtl/rotation_reader.sv",
    "rtl/accumulator.sv",
    "rtl/readout_port.sv",
    "rtl/slice_control.sv",
    "rtl/rockjumper_slice.sv",
    "rtl/stream_fifo.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/frame_sequencer.sv",
    "rtl/readout_collector.sv",
    "rtl/threshold_splitter.sv",
    "rtl/rockjumper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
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
      "port": "rx_rst_n",
      "active": "low"
    },
    {
      "port": "apb_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "rockjumper_tb",
    "files": [
      "tb/rockjumper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=angles",
      "+test=short",
      "+test=short_l1",
      "+test=stall",
      "+test=spread",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets_together",
      "+test=disable",
      "+test=apply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rockjumper_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_256x256",
    "rockjumper_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rockjumper/config.mk",
    "sdc": [
      "constraints/rockjumper.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An example on how to use Reactive Modules and Assume-Guarantee Reasoning (Demopoulos)"
    ]
  }
}
