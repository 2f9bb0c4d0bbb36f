{
  "top": "vbe_top",
  "files": [
    "build/r12/src/rtl/vbe_pkg.sv",
    "build/r12/src/rtl/vbe_clock_gate.sv",
    "build/r12/src/rtl/vbe_fifo.sv",
    "build/r12/src/rtl/vbe_norm.sv",
    "build/r12/src/rtl/vbe_sram_256x64.sv",
    "build/r12/src/rtl/vbe_rf_128x64.sv",
    "build/r12/src/rtl/vbe_part_in.sv",
    "build/r12/src/rtl/vbe_hbox_queue.sv",
    "build/r12/src/rtl/vbe_hbox.sv",
    "build/r12/src/rtl/vbe_hcrop.sv",
    "build/r12/src/rtl/vbe_vbox_taps.sv",
    "build/r12/src/rtl/vbe_vbox.sv",
    "build/r12/src/rtl/vbe_part_out.sv",
    "build/r12/src/rtl/vbe_part.sv",
    "build/r12/src/rtl/vbe_sync.sv",
    "build/r12/src/rtl/vbe_reset_sync.sv",
    "build/r12/src/rtl/vbe_sram_256x256.sv",
    "build/r12/src/rtl/vbe_counters.sv",
    "build/r12/src/rtl/vbe_ahb_regs.sv",
    "build/r12/src/rtl/vbe_cfg_sync.sv",
    "build/r12/src/rtl/vbe_axis_rx.sv",
    "build/r12/src/rtl/vbe_dist.sv",
    "build/r12/src/rtl/vbe_gather.sv",
    "build/r12/src/rtl/vbe_axis_tx.sv",
    "build/r12/src/rtl/vbe_link_stage.sv",
    "build/r12/src/rtl/vbe_top.sv"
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
      "build/r12/src/tb/vbe_tb.sv"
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
      "+test=backpressure,noninterleaved",
      "+test=ahb",
      "+test=reset_core,first_stripe +seed=-1676917617",
      "+test=reset_fabric,ahb_release +seed=-832596587",
      "+test=reset_both,snapshot_resets +seed=-1676947343",
      "+test=drain,round_robin +seed=95844856",
      "+test=model",
      "+test=workload",
      "+test=tlast"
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
