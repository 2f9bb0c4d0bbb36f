# Four-state reset check and scan shift simulation, included from the root Makefile

.PHONY: xcheck scan-shift

xcheck:
	python3 scripts/xcheck.py

# make scan-shift NETLIST=<stitched netlist> LEVEL=vbe_part|vbe_top
# A vbe_top netlist holds the partitions as instances, so their own stitched
# netlist is read as well (PART_NETLIST).
PART_NETLIST ?= build/vbe_part/results/asap7/vbe_part/base/6_final.v

scan-shift:
	@test -n "$(NETLIST)" || { echo "scan-shift: set NETLIST=<stitched netlist>"; exit 1; }
	@test -n "$(LEVEL)" || { echo "scan-shift: set LEVEL=vbe_part or LEVEL=vbe_top"; exit 1; }
	python3 scripts/scan_shift.py $(NETLIST) --level $(LEVEL) \
	  $(if $(filter vbe_top,$(LEVEL)),--part-netlist $(PART_NETLIST)) \
	  --work build/scan_shift/$(LEVEL)
