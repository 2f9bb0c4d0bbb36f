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
# the typical corner, which the ECO stage loads too (top.mk)
export VBE_PART_LIB_TYPICAL ?= $(VBE_PART_VIEWS)/vbe_part_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(VBE_PART_LIB_TYPICAL)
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
export PRE_GLOBAL_ROUTE_TCL = $(VBE_TOP_FLOW)/global_route_pre.tcl
# Hold is repaired 5 ps beyond the constraints at placement, and 10 ps
# after the tree and global route (post_cts.tcl, global_route_pre.tcl), for
# the step from estimated to extracted parasitics.
export HOLD_SLACK_MARGIN = 5

# clock tree
# SRAM and partition clock pins leave the clock net before the tree is
# built. A BUFx16f trunk from the clock pin reaches the four partition pins
# over equal paths (an H-tree in the north channel, a repeater about every
# 100 um), and spines of BUFx12 hang from its buffers. Each cluster of the
# top's sinks gets a tap, the tree builder builds only below the taps, and
# each tap then takes the spine stage that clocks its registers at a
# partition pin's arrival plus the partition's insertion delay (pre_cts.tcl,
# clock_trunk.tcl and clock_balance.tcl here). hclk has a spine and taps of
# its own. The staging SRAMs and the core reset synchronizer get taps that
# aim ahead of the registers (slow, fast, ps). The tree is built of BUFx12
# on M5 (wire_rc.tcl).
export PRE_CTS_TCL = $(VBE_TOP_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VBE_TOP_FLOW)/post_cts.tcl
export VBE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export VBE_TRUNK_PITCH = 100
export VBE_TRUNK_INSET = 3
export VBE_FABRIC_OFFSET = 2
# The spines are SLVT, whose delay grows less from FF to SS than LVT's, as
# the partition's own tree does. With LVT the top's registers came 10 ps
# late at SS and 25 ps early at FF.
export VBE_SPINE_BUFFER = BUFx12_ASAP7_75t_SL
# The taps aim at the partitions' mean register insertion (297 ps at SS in
# run P8), later than the view's clock-path midpoint before it, and with 18
# stages a cluster of one register stayed 43 ps early (first try of T4).
export VBE_SPINE_STAGES = 24
export VBE_SPINE_PITCH = 10
export VBE_CLOCK_CLUSTER_SPAN = 120
export VBE_GATE_FANOUT_CLASSES = 12 60
export VBE_CLUSTER_SIZE = 20
export VBE_CLUSTER_DIAMETER = 40
export VBE_CLOCK_BALANCE = 40
export VBE_CLOCK_HYSTERESIS = 2
# The SRAMs hold their inputs 50 ps, which with 8 ps of uncertainty and a
# flop-to-pin path of about 20 ps needs them clocked 40 ps early at FF.
# T3 still missed that hold by 18.8 ps after repair, in the step to
# extracted wires, so their taps aim 60 ps (FF) and 90 ps (SS) ahead of
# the registers.
export VBE_SRAM_CLOCK_EARLY = 90 60
# The core reset synchronizer's removal check from core_rst_n is timed
# from the mean clock arrival, and missed by 16.4 ps at FF with the
# synchronizer clocked 29 ps after the mean. Its registers count in the
# 100 ps skew limit, so they aim only 35 ps (SS) and 25 ps (FF) ahead.
export VBE_CLOCK_EARLY = 35 25
export VBE_CLOCK_EARLY_GROUPS = u_core_reset
# Clock nets with a load over this slew (ps, slow corner, placement
# estimate) get a buffer. At 60 ps, 42 register clock pins came out over
# the typical corner's 60 ps limit after global route.
export VBE_CLOCK_LEAF_SLEW = 45

# finish
# The SRAM models ship no layout, in the partition's GDS as in the top's.
export ADDITIONAL_GDS = $(VBE_PART_GDS)
export GDS_ALLOW_EMPTY = fake.*
