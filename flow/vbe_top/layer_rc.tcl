# Layer and wire parasitics of the top

source $::env(COMMON_FLOW_DIR)/wire_rc.tcl

# grid straps on M8 and M9
# The platform gives these layers no resistance, and every drop analysis on
# the grid then stops (PSM-0021). We give them the extraction rules' values,
# in the units of the platform's other layers. Sourced with the design in
# every session, they reach the final report and the viewer's drop map alike.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
