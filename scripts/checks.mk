# Four-state reset check and scan shift simulation, included from the root Makefile

.PHONY: xcheck scan-shift scan-shift-selftest

# make xcheck [XCHECK_RTL=folder] [XCHECK_WORK=folder]
# The RTL folder stands in for rtl/ in the design files, such as the ECO's
# patched copy. Only a folder other than the default is passed on.
XCHECK_RTL ?= rtl
XCHECK_WORK ?= build/xcheck
xcheck_args = $(if $(filter-out rtl,$(patsubst %/,%,$(XCHECK_RTL))), --rtl $(XCHECK_RTL))$(if \
  $(filter-out build/xcheck,$(patsubst %/,%,$(XCHECK_WORK))), --work $(XCHECK_WORK))

xcheck:
	python3 scripts/xcheck.py$(xcheck_args)

# make scan-shift NETLIST=<stitched netlist> LEVEL=vbe_part|vbe_top [SCAN_SHIFT_WORK=folder]
# A vbe_top netlist holds the partitions as instances, so their own stitched
# netlist is read as well (PART_NETLIST).
PART_NETLIST ?= build/vbe_part/signoff/final.v
SCAN_SHIFT_WORK ?= build/scan_shift/$(LEVEL)

scan-shift:
	@test -n "$(NETLIST)" || { echo "scan-shift: set NETLIST=<stitched netlist>"; exit 1; }
	@test -n "$(LEVEL)" || { echo "scan-shift: set LEVEL=vbe_part or LEVEL=vbe_top"; exit 1; }
	python3 scripts/scan_shift.py $(NETLIST) --level $(LEVEL) \
	  $(if $(filter vbe_top,$(LEVEL)),--part-netlist $(PART_NETLIST)) \
	  --work $(SCAN_SHIFT_WORK)

# Targets that signoff does not measure: flat timing and skew across the
# hierarchy, Vt share, partition utilization and top channels. Each level's
# final files are named by their stem (.odb, .v and .spef beside it), and
# the reports go to OWN_CHECKS.
.PHONY: flat-timing flat-timing-estimate layout-targets own-checks own-checks-selftest

OWN_CHECKS ?= build/own_checks
TOP_FINAL ?= build/vbe_top/signoff/final
PART_FINAL ?= build/vbe_part/signoff/final

# Liberty
# The platform's own lists for the flows' Vt mix, and the SRAMs' single views
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_VT = $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/vbe_part/config.mk)
platform_list = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(ASAP7_PLATFORM)/config.mk \
  --eval 'print: ; @echo $$($(1))' PLATFORM_DIR=$(ASAP7_PLATFORM) ASAP7_USE_VT='$(FLOW_VT)' print)
SRAM_LIBERTY = $(addprefix $(ASAP7_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_256x256.lib)
SLOW_LIBERTY = $(call platform_list,WC_NLDM_LIB_FILES) $(SRAM_LIBERTY)
FAST_LIBERTY = $(call platform_list,BC_NLDM_LIB_FILES) $(SRAM_LIBERTY)
FLAT_LIBERTY_ARGS = --slow-liberty '$(SLOW_LIBERTY)' --fast-liberty '$(FAST_LIBERTY)'

# make flat-timing [TOP_FINAL=stem] [PART_FINAL=stem]
flat-timing:
	bash scripts/flat_timing.sh --top-verilog $(TOP_FINAL).v --top-spef $(TOP_FINAL).spef \
	  --part-verilog $(PART_FINAL).v --part-spef $(PART_FINAL).spef \
	  $(FLAT_LIBERTY_ARGS) --out $(OWN_CHECKS)/flat_timing

# make flat-timing-estimate [TOP_ODB=placed top] [PART_FINAL=stem]
# For development before the top is routed: its wires are estimated from
# placement, and the results say NOT SIGN-OFF.
TOP_ODB ?= build/vbe_top/placed.odb
flat-timing-estimate:
	bash scripts/flat_timing.sh --no-top-spef --top-odb $(TOP_ODB) \
	  --part-verilog $(PART_FINAL).v --part-spef $(PART_FINAL).spef \
	  $(FLAT_LIBERTY_ARGS) --out $(OWN_CHECKS)/flat_timing_estimate

# make layout-targets [TOP_FINAL=stem] [PART_FINAL=stem]
layout-targets:
	openroad -exit -no_splash -no_init -python scripts/layout_targets.py -- \
	  --part $(PART_FINAL).odb --top $(TOP_FINAL).odb --report $(OWN_CHECKS)/layout_targets.rpt

own-checks: flat-timing layout-targets

# Each check must be seen to fail on a bad input: a missing SPEF, a
# partition netlist with a cell that no Liberty file holds, and a small
# layout that bad_layout.py writes to miss every layout target.
SELFTEST = $(OWN_CHECKS)/selftest
SELFTEST_CASES = tests/cases/own_checks
expect_failure = \
	if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL selftest $(1): the check passed a bad input"; exit 1; \
	elif grep -q '$(3)' $(SELFTEST)/$(1).log; then \
	  echo "PASS selftest $(1): failed as it should ($(3))"; \
	else \
	  echo "FAIL selftest $(1): no '$(3)' in $(SELFTEST)/$(1).log"; exit 1; \
	fi

own-checks-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(call expect_failure,flat_missing_spef,bash scripts/flat_timing.sh \
	  --top-verilog $(SELFTEST_CASES)/vbe_top.v --top-spef $(SELFTEST)/missing.spef \
	  --part-verilog $(SELFTEST_CASES)/vbe_part_unknown_cell.v --part-spef $(SELFTEST_CASES)/clock_only.spef \
	  $(FLAT_LIBERTY_ARGS) --out $(SELFTEST)/flat_missing_spef,FAIL flat session func slow: FLAT_TOP_SPEF: cannot read)
	@$(call expect_failure,flat_unknown_cell,bash scripts/flat_timing.sh \
	  --top-verilog $(SELFTEST_CASES)/vbe_top.v --top-spef $(SELFTEST_CASES)/clock_only.spef \
	  --part-verilog $(SELFTEST_CASES)/vbe_part_unknown_cell.v --part-spef $(SELFTEST_CASES)/clock_only.spef \
	  $(FLAT_LIBERTY_ARGS) --out $(SELFTEST)/flat_unknown_cell,FAIL flat session func slow: 4 leaf cells have no Liberty view)
	@openroad -exit -no_splash -no_init -python $(SELFTEST_CASES)/bad_layout.py -- $(ASAP7_PLATFORM) $(SELFTEST) \
	  > $(SELFTEST)/bad_layout.log 2>&1
	@if openroad -exit -no_splash -no_init -python scripts/layout_targets.py -- \
	  --part $(SELFTEST)/vbe_part.odb --top $(SELFTEST)/vbe_top.odb --report $(SELFTEST)/layout_targets.rpt \
	  > $(SELFTEST)/layout_targets.log 2>&1; then \
	  echo "FAIL selftest layout_targets: the check passed a bad input"; exit 1; \
	fi
	@for target in 'slvt vbe_part' 'slvt block' 'utilization vbe_part' channels; do \
	  grep -q "^FAIL layout $$target:" $(SELFTEST)/layout_targets.log || \
	    { echo "FAIL selftest layout_targets: no FAIL line for $$target"; exit 1; }; \
	done
	@echo "PASS selftest layout_targets: failed as it should (SLVT share, utilization and channels)"

# The scan shift check must fail on a broken chain: the selftest ties the
# scan input of the partition's first scan flop low in a copy of its final
# netlist, and expects the shift through that chain to fail.
scan-shift-selftest:
	@mkdir -p build/scan_shift/selftest
	@python3 -c 'import re,sys; text=open(sys.argv[1]).read(); \
	  broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'"'"'b0)", text, count=1); \
	  assert count == 1, "no SI pin found"; open(sys.argv[2], "w").write(broken)' \
	  $(PART_NETLIST) build/scan_shift/selftest/broken.v
	@if python3 scripts/scan_shift.py build/scan_shift/selftest/broken.v --level vbe_part \
	  --work build/scan_shift/selftest/work > build/scan_shift/selftest/broken.log 2>&1; then \
	  echo "FAIL selftest scan_shift: a broken chain passed"; exit 1; \
	else \
	  echo "PASS selftest scan_shift: the broken chain failed"; grep -i "fail" build/scan_shift/selftest/broken.log | head -3; \
	fi

# Flat static IR drop from the bumps to every cell pin: the top's drop at
# each partition's supply pins added to the partition's own map, placed into
# every instance. The maps are those of the two sign-off runs, and the top's
# are in the output folder that sign-off names after its configuration.
.PHONY: ir-flat ir-flat-selftest

TOP_CONFIG ?= signoff/vbe_top.toml
TOP_IR ?= build/signoff/$(basename $(notdir $(TOP_CONFIG)))/ir
PART_IR ?= build/signoff/vbe_part/ir
IR_FLAT = $(OWN_CHECKS)/ir_flat

# make ir-flat [TOP_CONFIG=toml | TOP_IR=dir] [PART_IR=dir] [TOP_FINAL=stem] [PART_FINAL=stem]
ir-flat:
	openroad -exit -no_splash -no_init -python scripts/ir_flat_layout.py -- \
	  --top $(TOP_FINAL).odb --part $(PART_FINAL).odb --out $(IR_FLAT)/layout.json
	python3 scripts/ir_flat.py --layout $(IR_FLAT)/layout.json --top-ir $(TOP_IR) --part-ir $(PART_IR) \
	  --report $(OWN_CHECKS)/ir_flat.rpt --image $(OWN_CHECKS)/ir_flat.png

# Bad copies of the sign-off maps: a partition map cut short, one partition
# pin at half the supply, a top map cut in mid-row, and a top map whose
# solver saw less power than the partitions draw. The good maps must then
# pass against a loose limit, so that the exit status can be trusted.
IR_FLAT_CASES = $(SELFTEST)/ir_flat
ir_flat_case = python3 scripts/ir_flat.py --layout $(IR_FLAT_CASES)/layout.json \
  --top-ir $(IR_FLAT_CASES)/$(1) --part-ir $(IR_FLAT_CASES)/$(2) \
  --report $(IR_FLAT_CASES)/$(3).rpt --image $(IR_FLAT_CASES)/$(3).png

ir-flat-selftest:
	@rm -rf $(IR_FLAT_CASES) && mkdir -p $(IR_FLAT_CASES)
	@openroad -exit -no_splash -no_init -python scripts/ir_flat_layout.py -- \
	  --top $(TOP_FINAL).odb --part $(PART_FINAL).odb --out $(IR_FLAT_CASES)/layout.json \
	  > $(IR_FLAT_CASES)/layout.log 2>&1 || { cat $(IR_FLAT_CASES)/layout.log; exit 1; }
	@for folder in top part cut hot partial unloaded; do mkdir $(IR_FLAT_CASES)/$$folder; done
	@for folder in top partial unloaded; do ln -s $(abspath $(TOP_IR))/* $(IR_FLAT_CASES)/$$folder/; done
	@for folder in part cut hot; do ln -s $(abspath $(PART_IR))/* $(IR_FLAT_CASES)/$$folder/; done
	@rm $(IR_FLAT_CASES)/cut/VDD.voltage.csv $(IR_FLAT_CASES)/hot/VDD.voltage.csv
	@head -n 1000 $(PART_IR)/VDD.voltage.csv > $(IR_FLAT_CASES)/cut/VDD.voltage.csv
	@awk -F, -v OFS=, 'NR == 2 { $$6 = "0.350000" } { print }' $(PART_IR)/VDD.voltage.csv \
	  > $(IR_FLAT_CASES)/hot/VDD.voltage.csv
	@rm $(IR_FLAT_CASES)/partial/VSS.voltage.csv $(IR_FLAT_CASES)/unloaded/VDD.log
	@{ head -n 1000 $(TOP_IR)/VSS.voltage.csv; printf 'cut,VSS,M1,1.0'; } > $(IR_FLAT_CASES)/partial/VSS.voltage.csv
	@sed 's/^Total power .*/Total power      : 1.00e-03 W/' $(TOP_IR)/VDD.log > $(IR_FLAT_CASES)/unloaded/VDD.log
	@$(call expect_failure,ir_flat_cut,$(call ir_flat_case,top,cut,cut),pins of the layout have no voltage)
	@$(call expect_failure,ir_flat_hot,$(call ir_flat_case,top,hot,hot),^u_part0 *VDD .* 62\.500 )
	@$(call expect_failure,ir_flat_partial,$(call ir_flat_case,partial,part,partial),does not end with a newline)
	@$(call expect_failure,ir_flat_unloaded,$(call ir_flat_case,unloaded,part,unloaded),so it does not carry the partitions)
	@if $(call ir_flat_case,top,part,loose) --limit 100 > $(SELFTEST)/ir_flat_loose.log 2>&1; then \
	  echo "PASS selftest ir_flat_loose: the same maps pass against a 100% limit"; \
	else \
	  echo "FAIL selftest ir_flat_loose: the maps fail against a 100% limit"; exit 1; \
	fi

# The shift mode's removal exception at the reset synchronizers rests on this
# proof: with test_mode at 1 their last stages reach no endpoint. The
# self-test runs it under the functional constraints, where they must.
.PHONY: reset-bypass reset-bypass-selftest
RESET_PART_LIBERTY ?= build/vbe_part/views/vbe_part_slow.lib
reset_bypass = RESET_VERILOG=$(TOP_FINAL).v RESET_PART_LIBERTY=$(RESET_PART_LIBERTY) \
  RESET_LIBERTY='$(SLOW_LIBERTY)' RESET_SDC=$(1) sta -exit -no_splash scripts/reset_bypass.tcl

reset-bypass:
	@mkdir -p $(OWN_CHECKS)
	$(call reset_bypass,constraints/vbe_top_shift.sdc) 2>&1 | tee $(OWN_CHECKS)/reset_bypass.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

reset-bypass-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,reset_bypass_func,$(call reset_bypass,constraints/vbe_top.sdc),FAIL reset bypass: u_core_reset last stage reaches)

# The top's IR sources follow its floorplan's supply straps, so sign-off's
# configuration must carry the lines that the floorplan wrote.
# make bump-sources [TOP_CONFIG=toml] [TOP_BUMPS=toml]
.PHONY: bump-sources bump-sources-selftest
TOP_BUMPS ?= build/vbe_top/bumps.toml

bump-sources:
	python3 scripts/bump_sources.py $(TOP_CONFIG) $(TOP_BUMPS)

bump-sources-selftest:
	@mkdir -p $(SELFTEST)
	@sed 's/"M9", \([0-9.]*\)/"M9", 1\1/' $(TOP_BUMPS) > $(SELFTEST)/bumps_moved.toml
	@$(call expect_failure,bump_sources_moved,python3 scripts/bump_sources.py $(TOP_CONFIG) $(SELFTEST)/bumps_moved.toml,FAIL bump sources VDD: differ)

# cells by class and virus power by group of both levels, for release 2.0's
# comparison with release 1.1 (specification, section Release 2.0)
# make cell-classes [CLASS_PART=odb] [CLASS_TOP=odb]
# make power-groups [CLASS_PART=odb] [CLASS_TOP=odb] [PART_SIGNOFF_RUN=dir] [TOP_SIGNOFF_RUN=dir]
.PHONY: cell-classes power-groups
CLASS_PART ?= build/r2/vbe_part/signoff/final.odb
CLASS_TOP ?= build/r2/vbe_top/signoff/final.odb
PART_SIGNOFF_RUN ?= build/signoff/vbe_part_r2
TOP_SIGNOFF_RUN ?= build/signoff/vbe_top_r2

# Scan-link cells at most a tenth of release 1.1's (3,840 and 5,882), and
# lockups at most the links that part two or more tree levels up or cross
# levels in release 1.1 (specification, section Release 2.0, Diagnosis).
cell-classes:
	@mkdir -p $(OWN_CHECKS)
	CLASS_ODB=$(CLASS_PART) CLASS_REPORT=$(OWN_CHECKS)/classes_vbe_part.txt \
	  CLASS_LINK_LIMIT=384 CLASS_LOCKUP_LIMIT=5192 \
	  openroad -exit -no_init -no_splash scripts/cell_classes.tcl
	CLASS_ODB=$(CLASS_TOP) CLASS_REPORT=$(OWN_CHECKS)/classes_vbe_top.txt \
	  CLASS_LINK_LIMIT=588 CLASS_LOCKUP_LIMIT=6299 \
	  openroad -exit -no_init -no_splash scripts/cell_classes.tcl

# The count must fail its target on a bad input: a buffer put on one scan
# link of the placed partition, against a limit of the links' cells in the
# database as placed.
.PHONY: cell-classes-selftest
CLASSES_SELFTEST = build/cell_classes/selftest
cell-classes-selftest: part2-place
	@rm -rf $(CLASSES_SELFTEST) && mkdir -p $(CLASSES_SELFTEST)
	@CLASS_GOOD_ODB=$(PART2_WORK)/placed.odb CLASS_BAD_ODB=$(CLASSES_SELFTEST)/bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/classes/link_buffer.tcl > $(CLASSES_SELFTEST)/damage.log 2>&1 || \
	  { echo "FAIL selftest cell_classes: bad database not written"; cat $(CLASSES_SELFTEST)/damage.log; exit 1; }
	@CLASS_ODB=$(PART2_WORK)/placed.odb CLASS_REPORT=$(CLASSES_SELFTEST)/good.txt \
	  openroad -exit -no_init -no_splash scripts/cell_classes.tcl > $(CLASSES_SELFTEST)/good.log 2>&1 || \
	  { echo "FAIL selftest cell_classes: the placed partition was not counted"; exit 1; }
	@limit=$$(awk '/^scan link /{print $$3}' $(CLASSES_SELFTEST)/good.txt); \
	if [ -z "$$limit" ]; then echo "FAIL selftest cell_classes: no scan link count in good.txt"; exit 1; fi; \
	if CLASS_ODB=$(CLASSES_SELFTEST)/bad.odb CLASS_REPORT=$(CLASSES_SELFTEST)/bad.txt CLASS_LINK_LIMIT=$$limit \
	  openroad -exit -no_init -no_splash scripts/cell_classes.tcl > $(CLASSES_SELFTEST)/check.log 2>&1; then \
	  echo "FAIL selftest cell_classes: the count passed a bad input"; exit 1; \
	fi; \
	grep -q "^FAIL target: $$((limit + 1)) scan-link cells, limit $$limit" $(CLASSES_SELFTEST)/check.log || \
	  { echo "FAIL selftest cell_classes: no FAIL line for the scan-link target"; exit 1; }
	@echo "PASS selftest cell_classes: failed as it should (one buffer on a scan link)"

power-groups: cell-classes
	python3 scripts/power_groups.py --instances $(PART_SIGNOFF_RUN)/power/instances.tsv \
	  --classes $(OWN_CHECKS)/classes_vbe_part.txt.cells --report $(PART_SIGNOFF_RUN)/report.json \
	  --config signoff/vbe_part_r2.toml --out $(OWN_CHECKS)/power_vbe_part.txt
	python3 scripts/power_groups.py --instances $(TOP_SIGNOFF_RUN)/power/instances.tsv \
	  --classes $(OWN_CHECKS)/classes_vbe_top.txt.cells --report $(TOP_SIGNOFF_RUN)/report.json \
	  --config signoff/vbe_top_r2.toml --level $(PART_SIGNOFF_RUN)/report.json \
	  --out $(OWN_CHECKS)/power_vbe_top.txt

# The spare cell check must fail on a bad input: damage.tcl releases one
# group's gates, removes another group and connects a spare output in a copy
# of the placed partition.
.PHONY: spares-selftest
SPARES_SELFTEST = build/spares/selftest
spares-selftest: part2-place
	@rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	@SPARE_GOOD_ODB=$(PART2_WORK)/placed.odb SPARE_BAD_ODB=$(SPARES_SELFTEST)/bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/spares/damage.tcl > $(SPARES_SELFTEST)/damage.log 2>&1 || \
	  { echo "FAIL selftest spare_check: bad database not written"; cat $(SPARES_SELFTEST)/damage.log; exit 1; }
	@if SPARE_ODB=$(SPARES_SELFTEST)/bad.odb SPARE_REACH=$(call part2_setting,VBE_SPARE_REACH) \
	  SPARE_MIX='$(call part2_setting,VBE_SPARE_MIX)' SPARE_LIST=$(SPARES_SELFTEST)/spares.csv \
	  openroad -exit -no_init -no_splash scripts/spare_check.tcl > $(SPARES_SELFTEST)/check.log 2>&1; then \
	  echo "FAIL selftest spare_check: the check passed a bad input"; exit 1; \
	fi
	@for item in dont_touch outputs reach; do \
	  grep -q "^FAIL $$item:" $(SPARES_SELFTEST)/check.log || \
	    { echo "FAIL selftest spare_check: no FAIL line for $$item"; exit 1; }; \
	done
	@echo "PASS selftest spare_check: failed as it should (released gates, a missing group, a used output)"

# Release 1.2's first sender, with owed turns, which the checks of the
# sender below must fail: release 1.2's RTL with tests/sender_owed's patch
SENDER_OWED = build/sender_owed

sender-owed-sources: r12-sources
	@rm -rf $(SENDER_OWED) && mkdir -p $(SENDER_OWED) && cp -r $(R12_SOURCES)/rtl $(SENDER_OWED)/ && \
	  patch -s -d $(SENDER_OWED) -p1 --no-backup-if-mismatch < tests/sender_owed/owed_turns.patch

# Wait bound of release 1.2's output sender in random simulation (interface
# specification, section Where requests meet), and the same check on the
# senders of release 1.1 and of release 1.2 with owed turns, which must fail it
# make sender-wait [SENDER_RTL=dir]
.PHONY: sender-owed-sources sender-wait sender-wait-selftest sender-rotation sender-rotation-selftest
SENDER_RTL ?= build/r12/src/rtl
SENDER_WAIT_LIMIT = 7

sender-wait: r12-sources
	bash tests/sender_wait/check.sh --rtl $(SENDER_RTL) --limit $(SENDER_WAIT_LIMIT) --work build/sender_wait

sender-wait-selftest: eco1-sources sender-owed-sources
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,sender_wait_owed,bash tests/sender_wait/check.sh \
	  --rtl $(SENDER_OWED)/rtl --limit $(SENDER_WAIT_LIMIT) --work build/sender_wait_selftest_owed,FAIL sender wait: at most)
	@$(call expect_failure,sender_wait_r11,bash tests/sender_wait/check.sh \
	  --rtl build/vbe_top_eco1/src/rtl --limit $(SENDER_WAIT_LIMIT) --work build/sender_wait_selftest,FAIL sender wait: at most)

# Read rotation of release 1.2's output sender, proved with SymbiYosys
# (interface specification, section Where requests meet), and the
# counterexample on the sender with owed turns
# make sender-rotation [SENDER_RTL=dir]
sender-rotation: r12-sources
	bash tests/sender_rotation/check.sh --rtl $(SENDER_RTL) --work build/sender_rotation

sender-rotation-selftest: sender-owed-sources
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,sender_rotation_owed,bash tests/sender_rotation/check.sh \
	  --rtl $(SENDER_OWED)/rtl --work build/sender_rotation_selftest,FAIL sender rotation: g_partition.*\.rotation fails at step)

# Release 2.0's chain-order step on a small chain (tests/scan_order): the
# step keeps every functional connection, where a buffer on the old last
# flop's QN also feeds logic, and gives each chain port one buffer on a
# held net. The selftest runs it on two copies of the step, one that takes
# the chain's end above such a buffer and one that leaves scan_in on its
# first flop, and each must fail.
.PHONY: scan-order-test scan-order-selftest
SCAN_ORDER_TEST = build/scan_order_test
scan_order_check = SCAN_ORDER=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -no_splash tests/scan_order/check.tcl

scan-order-test:
	@mkdir -p $(SCAN_ORDER_TEST)
	@$(call scan_order_check,flow/common/scan_order.tcl) > $(SCAN_ORDER_TEST)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(SCAN_ORDER_TEST)/check.log; \
	  grep -q '^PASS scan order: 4 of 4' $(SCAN_ORDER_TEST)/check.log && [ $$status -eq 0 ]

scan-order-selftest:
	@mkdir -p $(SELFTEST) $(SCAN_ORDER_TEST)
	@grep -q 'if {$$loads > ' flow/common/scan_order.tcl && \
	  grep -v 'if {$$loads > ' flow/common/scan_order.tcl > $(SCAN_ORDER_TEST)/tail_above_buffer.tcl
	@grep -q 'if {\[llength $$loads\] == 1 && \[scan_order_is_buffer' flow/common/scan_order.tcl && \
	  sed 's/if {\[llength $$loads\] == 1 && \[scan_order_is_buffer/if {1 || [scan_order_is_buffer/' \
	  flow/common/scan_order.tcl > $(SCAN_ORDER_TEST)/no_port_buffer.tcl
	@$(call expect_failure,scan_order_tail,$(call scan_order_check,$(SCAN_ORDER_TEST)/tail_above_buffer.tcl),FAIL functional sources kept)
	@$(call expect_failure,scan_order_port,$(call scan_order_check,$(SCAN_ORDER_TEST)/no_port_buffer.tcl),FAIL scan_in\[0\] meets one buffer)
