{
  "top": "rockjumper_slice",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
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
    "rtl/rockjumper_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    }
  ],
  "bench": {
    "top": "rockjumper_tb",
    "files": [
      "rtl/sram_256x256.sv",
      "rtl/stream_fifo.sv",
      "rtl/apb_bridge.sv",
      "rtl/register_file.sv",
      "rtl/frame_sequencer.sv",
      "rtl/readout_collector.sv",
      "rtl/threshold_splitter.sv",
      "rtl/rockjumper.sv",
      "tb/rockjumper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rockjumper_slice/config.mk",
    "sdc": [
      "constraints/rockjumper_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_words_lost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An example on how to use Reactive Modules and Assume-Guarantee Reasoning (Demopoulos)"
    ]
  }
}
