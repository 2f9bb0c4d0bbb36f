# Slow-corner timing of the placed top, in functional mode as sign-off reads it

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBE_TOP_ODB)
unset -nocomplain ::env(VBE_SCAN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Both corners are loaded, and setup is worst at the slow one.
report_worst_slack -max -digits 1 > $::env(VBE_TOP_REPORT)
report_tns -max -digits 1 >> $::env(VBE_TOP_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(VBE_TOP_REPORT)
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(VBE_TOP_REPORT).paths
report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(VBE_TOP_REPORT).ends
