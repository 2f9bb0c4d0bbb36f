# vbe_part on ASAP7

export DESIGN_NAME = vbe_part
export DESIGN_NICKNAME = vbe_part
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PART_FLOW_DIR = $(PROJECT_ROOT)/flow/vbe_part
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common

# sources
# The RTL list is the one that sign-off reads for this level.
PART_RTL_LIST = $(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/vbe_part.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PART_RTL_LIST))
export VBE_MODE_SDC = $(PROJECT_ROOT)/constraints/vbe_part.sdc
export SDC_FILE = $(PART_FLOW_DIR)/flow.sdc
export VBE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/.*create_clock.*-period +([0-9.]+).*/\1/p' $(VBE_MODE_SDC) | head -1)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The ECO stage times the typical corner too, where sign-off checks clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt mix
# LVT comes first, so flops, clock buffers, taps and ties are LVT. SLVT must
# stay under 32% of the cells, which the placed database is checked for.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# DFFHQx4 has no scan twin, so it goes into DONT_USE_CELLS on make's command
# line (the platform sets that list after this file).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Constants at a kept module's ports are propagated into it. Without this a
# tie cell at the chroma normalizer's radius port fed an inverter with 43
# loads, which no repair buffers.
export SYNTH_OPT_HIER = 1
export ABC_AREA = 0

# outline
# outline.tcl sizes the die from the synthesized netlist, keeping the shape
# of PART_DIE_WIDTH by PART_DIE_HEIGHT, and writes DIE_AREA and CORE_AREA
# into outline.mk.
PART_OUTLINE_MK ?= $(WORK_HOME)/outline.mk
-include $(PART_OUTLINE_MK)
export PART_TARGET_UTIL = 0.52
export PART_DIE_WIDTH = 150.0
export PART_DIE_HEIGHT = 121.0
export PART_CORE_MARGIN = 1.08

# macro rows
# A channel between two facing pin edges is exactly two halos wide, so it
# carries routing and no cells.
export PART_CHANNEL = 5.4
export PART_GAP_MIN = 1.08
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.7 2.16
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl

# pins, grid and scan
export FOOTPRINT_TCL = $(PART_FLOW_DIR)/pins.tcl
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/post_floorplan.tcl

# routing layers and parasitics
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/wire_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/post_place.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1

# timing repair
# The partition keeps 10 ps of hold beyond its own constraints. With 6 ps,
# one scan path missed hold by 1.2 ps at the fast corner in sign-off's own
# extraction, and flat timing reads hold inside a partition a few ps worse.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
# SRAM clock pins leave the clock net before the tree is built and join the
# register tree after it (pre_cts.tcl, post_cts.tcl), two levels above the
# nearest ungated leaf, so the macros are clocked about 35 ps ahead of the
# registers that talk to them and their 50 ps hold costs fewer buffers. The
# tree is built of BUFx12 on M5 (wire_rc.tcl), for a short insertion delay.
export VBE_SRAM_CLOCK_LEAD = 2
# Port registers further than 25 ps from the mean register arrival move to a
# nearby leaf closer to it, or get a clock buffer of their own
# (port_clock.tcl), since sign-off allows them 42 ps (5% of the period).
export VBE_PORT_CLOCK_WINDOW = 25
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl

# reports
# The stock per-stage metrics take half a minute a stage and are not read.
export SKIP_REPORT_METRICS = 1
