{
  "top": "vbe_top",
  "files": [
    "rtl/vbe_pkg.sv",
    "rtl/vbe_clock_gate.sv",
    "rtl/vbe_fifo.sv",
    "rtl/vbe_norm.sv",
    "rtl/vbe_sram_256x64.sv",
    "rtl/vbe_rf_128x64.sv",
    "rtl/vbe_part_in.sv",
    "rtl/vbe_hbox_queue.sv",
    "rtl/vbe_hbox.sv",
    "rtl/vbe_hcrop.sv",
    "rtl/vbe_vbox_taps.sv",
    "rtl/vbe_vbox.sv",
    "rtl/vbe_part_out.sv",
    "rtl/vbe_part.sv",
    "rtl/vbe_sync.sv",
    "rtl/vbe_reset_sync.sv",
    "rtl/vbe_sram_256x256.sv",
    "rtl/vbe_counters.sv",
    "rtl/vbe_ahb_regs.sv",
    "rtl/vbe_cfg_sync.sv",
    "rtl/vbe_axis_rx.sv",
    "rtl/vbe_dist.sv",
    "rtl/vbe_gather.sv",
    "rtl/vbe_axis_tx.sv",
    "rtl/vbe_link_stage.sv",
    "rtl/vbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vbe_tb",
    "files": [
      "tb/vbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smooth",
      "+test=steps",
      "+test=edges",
      "+test=backpressure",
      "+test=noninterleaved",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=drain",
      "+test=model",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/vbe_model.py",
  "macros": [
    "vbe_part",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vbe_top/config.mk",
    "sdc": [
      "constraints/vbe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
