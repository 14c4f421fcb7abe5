{
  "top": "lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/voltage_buffer.sv",
    "rtl/lane_credit.sv",
    "rtl/stream_control.sv",
    "rtl/front_end.sv",
    "rtl/pixel_processor.sv",
    "rtl/processor_array.sv",
    "rtl/power_unit.sv",
    "rtl/image_store.sv",
    "rtl/lane_config.sv",
    "rtl/lane.sv",
    "macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.86,
      "target_ns": 0.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "silverfish_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/apb_bridge.sv",
      "rtl/core_registers.sv",
      "rtl/config_bus.sv",
      "rtl/ingest.sv",
      "rtl/credit_return.sv",
      "rtl/readout_fifo.sv",
      "rtl/readout.sv",
      "rtl/silverfish.sv",
      "tb/apb_master.sv",
      "tb/channelizer_model.sv",
      "tb/readout_sink.sv",
      "tb/silverfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=power",
      "+test=integration_backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imager.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/eco860/lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards real time implementation of reconstructive signal processing algorithms using systolic arrays coprocessors"
    ]
  }
}
