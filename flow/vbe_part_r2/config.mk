# vbe_part on ASAP7, release 2.0

# Release 1.1's settings, with the sources, outline, scan order and spare
# cells of release 2.0 over them
include $(dir $(lastword $(MAKEFILE_LIST)))../vbe_part/config.mk
export PART_R2_FLOW_DIR = $(PROJECT_ROOT)/flow/vbe_part_r2

# sources
# The patched RTL of release 1.1, as make eco1-sources writes it. The patch
# leaves the partition's files as they are.
PART_R2_SOURCES ?= $(PROJECT_ROOT)/build/vbe_top_eco1/src
export VERILOG_FILES = $(addprefix $(PART_R2_SOURCES)/,$(PART_RTL_LIST))

# outline
# Cell area as placed (specification, section Release 2.0, Outlines):
# 7,716.7 um2 at global route in run P15, spare cells included, and 3 um2
# for the partition's ECO. The die keeps release 1.1's width, and its height
# is cut out of the central band (design review, row V6: a smaller top, nearer the
# 6:1 strip, than the width cut of runs P16 and P17).
export PART_R2_CELL_AREA = 7720
export PART_R2_SPARE_SHARE = 0.0062
export PART_R2_DIE_WIDTH = 190.512

# global route: M2 and M3 capacity (global_route_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PART_R2_FLOW_DIR)/global_route_pre.tcl

# scan chains and spare cells
export POST_GLOBAL_PLACE_TCL = $(PART_R2_FLOW_DIR)/global_place_post.tcl
export POST_CTS_TCL = $(PART_R2_FLOW_DIR)/post_cts.tcl
# SRAM clock buffers this far inside the core's north and south edges
# (post_cts.tcl), where release 1.1's ECO put them
export VBE_SRAM_CLOCK_KEEPOUT = 15
export VBE_LOCKUP_SLACK = 0
export VBE_SPARE_MIX = INVx2_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
	AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 \
	AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 \
	DFFHQNx1_ASAP7_75t_L:1
export VBE_SPARE_PITCH = 32
export VBE_SPARE_REACH = 36

# clock tree
# No dummy loads at the leaves. The builder's load-balancing inverters
# (790 in release 1.1) switch every cycle and took 0.9 mW of the clock
# network's 10.9 mW at the tree, for no gain in skew or hold (runs P12 and
# P12b).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load

# placement
# At the narrower outline the global placer left one fetch-word flop of the
# last vertical stage over its bank's neighbour in the south macro row, more
# than 100 rows from the nearest free site above the row (run P13, DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
