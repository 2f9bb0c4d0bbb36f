# vbe_top flow settings (ORFS, asap7)

VBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VBE_TOP_FLOW := $(VBE_ROOT)/flow/vbe_top
export COMMON_FLOW_DIR := $(VBE_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = vbe_top
export DESIGN_NICKNAME = vbe_top

# partition views
# The partition flow writes one Liberty file a corner, each from a session
# of its own. The top reads them and the abstract as a hard macro.
export VBE_PART_VIEWS ?= $(VBE_ROOT)/build/vbe_part/views
export VBE_PART_LEF ?= $(VBE_PART_VIEWS)/vbe_part.lef
export VBE_PART_LIB_SLOW ?= $(VBE_PART_VIEWS)/vbe_part_slow.lib
export VBE_PART_LIB_FAST ?= $(VBE_PART_VIEWS)/vbe_part_fast.lib
export VBE_PART_GDS ?= $(VBE_ROOT)/build/vbe_part/signoff/final.gds

# synthesis
export SYNTH_HDL_FRONTEND = slang
include $(VBE_TOP_FLOW)/rtl.mk
export VERILOG_FILES = $(addprefix $(VBE_ROOT)/rtl/,$(VBE_TOP_RTL))
export SDC_FILE = $(VBE_ROOT)/constraints/vbe_top.sdc
export VBE_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(VBE_PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(VBE_PART_LIB_FAST)
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# The link stages stay instances of their own. Flat, synthesis merges their
# equal registers (the partitions' resets), and one flop then drives both
# end partitions.
export SYNTH_KEEP_MODULES = vbe_link_stage$$vbe_top.u_link0 vbe_link_stage$$vbe_top.u_link3

# hard macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(VBE_PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(VBE_PART_LIB_SLOW)

# floorplan
# The strip holds four partitions side by side with the centre region in the
# middle. Channels are 10 um between partitions, 10 um north and south and at
# the east end, and 12 um at the west end for the AHB slave. The centre
# region holds the four staging SRAMs (33.25 um wide) in two back-to-back
# pairs 2 um apart, a 12 um band outside each pair and a 42 um middle band,
# 203 um in all. The outline follows from the partition's abstract, and the
# rows stop 1.08 um short of the die edge, so that the outer rails keep their
# vias.
export VBE_WEST_CHANNEL = 12.0
export VBE_EAST_CHANNEL = 10.0
export VBE_PART_GAP = 10.0
export VBE_CHANNEL = 10.0
export VBE_CENTRE = 203.0
VBE_OUTLINE := $(shell awk -v west=$(VBE_WEST_CHANNEL) -v east=$(VBE_EAST_CHANNEL) \
  -v gap=$(VBE_PART_GAP) -v channel=$(VBE_CHANNEL) -v centre=$(VBE_CENTRE) \
  '/^ *SIZE / { \
     w = west + 4 * $$2 + 2 * gap + centre + east; h = $$4 + 2 * channel; \
     printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27; exit }' \
  $(VBE_PART_LEF))
export DIE_AREA = 0 0 $(VBE_OUTLINE)
export CORE_AREA = 1.08 1.08 $(shell echo $(VBE_OUTLINE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export MACRO_PLACEMENT_TCL = $(VBE_TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(VBE_TOP_FLOW)/pins.tcl
export PDN_TCL = $(VBE_TOP_FLOW)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(VBE_TOP_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(VBE_TOP_FLOW)/layer_rc.tcl

# scan
# The flops are swapped right after synthesis (top.mk). Synchronizer first
# stages stay plain flops, so no chain passes through them. The flow leaves
# scan_en and test_mode free, so that shift paths are timed and repaired at
# the functional clocks.
export SCAN_EXCLUDE = u_cfg_sync.u_req_sync.meta* u_cfg_sync.u_ack_sync.meta*
export POST_GLOBAL_PLACE_TCL = $(VBE_TOP_FLOW)/global_place_post.tcl
export SCAN_CHAINS = core_clk:8 core_clk:9 hclk:10
# Each link stage forms one run of its chain, so that its flops' scan
# neighbours sit beside them in the channel.
export SCAN_SEGMENTS = u_link0/* u_link3/*
export VBE_SCAN_FREE = 1

# placement
export PLACE_DENSITY = 0.55
export POST_DETAIL_PLACE_TCL = $(VBE_TOP_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# timing repair
# Repair aims 20% under the slew limit. At the limit it spaces the channel
# repeaters (BUFx16f) about 200 um apart, and the placed estimate then puts
# their inputs up to 9% over it.
export SLEW_MARGIN = 20
# Hold is repaired 5 ps beyond the constraints, for the step from estimated
# to extracted parasitics.
export HOLD_SLACK_MARGIN = 5

# clock tree
# SRAM clock pins leave the clock net before the tree is built and join the
# register tree's nearest ungated leaf after it, as in the partition. The
# partitions' clock pins leave it too and get a branch of their own, a chain
# of tree buffers every 100 um (pre_cts.tcl and clock_balance.tcl here).
# Delay buffers then bring the top's mean register arrival within 30 ps of
# the partitions' registers, at their pin's arrival plus their view's clock
# tree path. The tree is built of BUFx12 on M5 (wire_rc.tcl).
export PRE_CTS_TCL = $(VBE_TOP_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VBE_TOP_FLOW)/post_cts.tcl
export VBE_PARTITION_CLOCK_SPACING = 100
export VBE_CLOCK_BALANCE = 30
export VBE_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# finish
# The SRAM models ship no layout, in the partition's GDS as in the top's.
export ADDITIONAL_GDS = $(VBE_PART_GDS)
export GDS_ALLOW_EMPTY = fake.*
