# Bump coordinates and IR sources from the floorplan's grid

read_db $::env(VBE_TOP_ODB)
source $::env(VBE_TOP_FLOW)/bumps.tcl
write_bump_sources $::env(VBE_TOP_BUMPS_TOML) $::env(VBE_TOP_BUMPS_CSV)
