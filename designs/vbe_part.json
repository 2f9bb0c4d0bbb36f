{
  "top": "vbe_part",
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
    "rtl/vbe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vbe_tb",
    "files": [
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
      "rtl/vbe_top.sv",
      "tb/vbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vbe_part/config.mk",
    "sdc": [
      "constraints/vbe_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
