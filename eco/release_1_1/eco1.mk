# ECO 1's metal change on release 1.0's top (release 1.1). Not part of the
# build: release 2.0 lays the top out again from the RTL and needs none of it.
# This text is the part of eco/eco.mk after its sources target as it ran at
# commit 4e4a603 (and, unchanged, at a1e3f82, release 1.1's run R2), with
# the scripts that it names from where they were then (eco/); see
# README.rst here.

.PHONY: eco1-synth eco1-logic top-eco1

# The patched RTL synthesized as the release was, for equivalence and the
# size check. The partition is the same black box.
ECO1_SYNTH_WORK = $(ECO1_WORK)/synth
ECO1_SYNTH_IN = eco/rtl.patch $(wildcard rtl/*.sv) $(TOP_SYNTH_IN)
eco1-synth: eco1-sources $(TOP_VIEWS_PREREQUISITE)
	$(call eco1_stage,synth,$(ECO1_SYNTH_IN),\
	  rm -rf $(ECO1_SYNTH_WORK) && \
	  $(TOP_ORFS) WORK_HOME=$(ECO1_SYNTH_WORK) \
	    VERILOG_FILES='$(addprefix $(ECO1_SOURCES)/rtl/,$(VBE_TOP_RTL))' \
	    do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(ECO1_SYNTH_WORK)/results/asap7/vbe_top/base/1_2_yosys.v $(ECO1_WORK)/synth.v)

# the ECO logic mapped to cells
ECO1_LOGIC_IN = eco/vbe_top_eco1_logic.sv eco/vbe_top_eco1_logic.ys
ECO1_LOGIC_LIBS = AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120
eco1-logic:
	$(call eco1_stage,logic,$(ECO1_LOGIC_IN),\
	  rm -rf $(ECO1_WORK)/logic && mkdir -p $(ECO1_WORK)/logic && \
	  for lib in $(ECO1_LOGIC_LIBS); do zcat $(ECO1_NLDM)/asap7sc7p5t_$$lib.lib.gz > $(ECO1_WORK)/logic/$$lib.lib || exit 1; done && \
	  sed -e 's|{seq_lib}|$(ECO1_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib|' \
	    -e 's|{ao_lib}|$(ECO1_WORK)/logic/AO_LVT_SS_nldm_211120.lib|' \
	    -e 's|{invbuf_lib}|$(ECO1_WORK)/logic/INVBUF_LVT_SS_nldm_220122.lib|' \
	    -e 's|{oa_lib}|$(ECO1_WORK)/logic/OA_LVT_SS_nldm_211120.lib|' \
	    -e 's|{simple_lib}|$(ECO1_WORK)/logic/SIMPLE_LVT_SS_nldm_211120.lib|' \
	    -e 's|{out}|$(ECO1_WORK)/logic/vbe_top_eco1_logic|' \
	    eco/vbe_top_eco1_logic.ys > $(ECO1_WORK)/logic/synth.ys && \
	  yosys -q -l $(ECO1_WORK)/logic/synth.log $(ECO1_WORK)/logic/synth.ys > /dev/null)

# The ECO on the final database of release 1.0: the edit (eco/vbe_top_eco1.tcl),
# the detailed route of the nets that it changed (eco/vbe_top_eco1_route.tcl,
# at most four attempts, each from the edited database), the final report and
# the GDS. Its results go to
# build/vbe_top_eco1/signoff, and release 1.0's files stay as they are.
ECO1_IN = $(TOP_ECO_IN) $(ECO1_LOGIC_IN) eco/vbe_top_eco1.tcl eco/vbe_top_eco1_route.tcl \
	eco/vbe_top_eco1_route_pins.txt constraints/vbe_top.sdc
top-eco1: top-eco3 eco1-logic
	$(call eco1_stage,eco,$(ECO1_IN) $(TOP_WORK)/eco3.stamp $(ECO1_WORK)/logic.stamp,\
	  rm -rf $(ECO1_RESULTS) $(ECO1_SIGNOFF) $(TOP_WORK)/logs/asap7/vbe_top/eco1 \
	    $(TOP_WORK)/reports/asap7/vbe_top/eco1 && mkdir -p $(ECO1_RESULTS) && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/vbe_top_eco1.tcl) \
	    VBE_ECO_ODB=$(TOP_ECO3)/6_final.odb VBE_ECO_SPEF=$(TOP_ECO3)/6_final.spef \
	    VBE_ECO1_SDC=$(abspath constraints/vbe_top.sdc) \
	    VBE_ECO1_LOGIC_JSON=$(ECO1_WORK)/logic/vbe_top_eco1_logic.json \
	    RUN_LOG_NAME_STEM=eco1_edit && \
	  test -s $(ECO1_RESULTS)/6_0_eco.odb && \
	  for attempt in 1 2 3 4; do \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/vbe_top_eco1_route.tcl) \
	      VBE_ECO1_ROUTE_PASSES=8 VBE_ECO1_ROUTE_SEED=$(abspath eco/vbe_top_eco1_route_pins.txt) \
	      RUN_LOG_NAME_STEM=eco1_route_$$attempt && break; \
	    grep -qs . $(ECO1_RESULTS)/eco1_route_pins.txt || exit 1; \
	    test $$(wc -l < $(ECO1_RESULTS)/eco1_route_pins.txt) -eq $$attempt || exit 1; \
	  done && \
	  test -s $(ECO1_RESULTS)/6_1_fill.odb && \
	  cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=eco1 do-6_report && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=eco1 do-gds && \
	  mkdir -p $(ECO1_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_SIGNOFF)/final.$$kind || exit 1; done)

# layout picture with the ECO's cells marked, whole and around the centre
.PHONY: eco1-picture
eco1-picture:
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/eco1_start_cells.tcl) \
	  VBE_ECO1_ODB=$(TOP_ECO3)/6_final.odb VBE_ECO1_START_CELLS=$(ECO1_WORK)/start_cells.txt \
	  RUN_LOG_NAME_STEM=eco1_start_cells
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath eco/eco1_boxes.tcl) \
	  VBE_ECO1_ODB=$(ECO1_SIGNOFF)/final.odb VBE_ECO1_START_CELLS=$(ECO1_WORK)/start_cells.txt \
	  VBE_ECO1_BOXES=$(ECO1_WORK)/final.boxes RUN_LOG_NAME_STEM=eco1_boxes
	$(PYTHON_EXE) eco/eco1_picture.py $(ECO1_WORK)/final.boxes $(ECO1_WORK)/eco1_layout.png \
	  $(ECO1_WORK)/eco1_layout_centre.png
