# Layer and wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5
# (19 ohm/um), so estimate it from that layer to keep latency and hold
# repair honest.
set_wire_rc -clock -layer M5
