# vbe_top on ASAP7, release 2.0

# Release 1.1's settings, with the sources, scan order and spare cells of
# release 2.0 over them
include $(dir $(lastword $(MAKEFILE_LIST)))../vbe_top/config.mk
export VBE_TOP_R2_FLOW = $(VBE_ROOT)/flow/vbe_top_r2

# sources
# The repaired RTL of release 1.2, as make r12-sources writes it, and the
# views of release 2.0's partition
VBE_TOP_R2_SOURCES ?= $(VBE_ROOT)/build/r12/src
export VERILOG_FILES = $(addprefix $(VBE_TOP_R2_SOURCES)/rtl/,$(VBE_TOP_RTL))
export VBE_PART_VIEWS = $(VBE_ROOT)/build/r2/vbe_part/views
export VBE_PART_GDS = $(VBE_ROOT)/build/r2/vbe_part/signoff/final.gds

# scan chains, clock tree and spare cells
export PRE_CTS_TCL = $(VBE_TOP_R2_FLOW)/pre_cts.tcl
export POST_GLOBAL_PLACE_TCL = $(VBE_TOP_R2_FLOW)/global_place_post.tcl
export POST_CTS_TCL = $(VBE_TOP_R2_FLOW)/post_cts.tcl
# Link flops of the distributors whose lane has a link stage stand within
# this distance (um) of the centre of their distributor's registers
# (dist_flops.tcl)
export VBE_DIST_FLOP_REACH = 40
export VBE_LOCKUP_SLACK = 0
export VBE_SPARE_MIX = INVx2_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
	AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 \
	AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 \
	DFFHQNx1_ASAP7_75t_L:1
export VBE_SPARE_PITCH = 60
export VBE_SPARE_REACH = 60
# No group within 10 um of a partition's pins: the lattice's middle line
# put four groups in the channels right in front of the partitions' pin
# fields, at their clock pins, on the sites and tracks that the pins' nets
# need (run RH2)
export VBE_SPARE_PIN_KEEPOUT = 10
export VBE_SPARE_PIN_KEEPOUT_MASTERS = vbe_part
