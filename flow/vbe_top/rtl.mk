# RTL of the top. vbe_part comes from its Liberty view as a black box.
VBE_TOP_RTL = vbe_pkg.sv vbe_clock_gate.sv vbe_fifo.sv vbe_sync.sv vbe_reset_sync.sv \
  vbe_sram_256x256.sv vbe_ahb_regs.sv vbe_cfg_sync.sv vbe_counters.sv \
  vbe_axis_rx.sv vbe_dist.sv vbe_gather.sv vbe_axis_tx.sv vbe_link_stage.sv \
  vbe_top.sv
