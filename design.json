{
  "top": "ddc_top",
  "files": [
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_reset_stage.sv",
    "rtl/ddc_bit_sync.sv",
    "rtl/ddc_regfile_128x64.sv",
    "rtl/ddc_ram_256x64.sv",
    "rtl/ddc_apb_bridge.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc_kernel_table.sv",
    "rtl/ddc_db_input.sv",
    "rtl/ddc_cap_input.sv",
    "rtl/ddc_row_delay.sv",
    "rtl/ddc_feeder.sv",
    "rtl/ddc_kernel_fetch.sv",
    "rtl/ddc_tile.sv",
    "rtl/ddc_prediction_rows.sv",
    "rtl/ddc_captured_queue.sv",
    "rtl/ddc_lane.sv",
    "rtl/ddc_output_stage.sv",
    "rtl/ddc_crossing.sv",
    "rtl/ddc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_top_tb",
    "files": [
      "tb/ddc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=zones",
      "+test=zones,fields",
      "+test=swaths",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=reset_both +seed=3",
      "+test=kernel_write",
      "+test=registers",
      "+test=pause",
      "+test=reset_flags,dropped_swath"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ddc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_top/config.mk",
    "sdc": [
      "flow/ddc_top/ddc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 7.31
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
