# Setup repair after detailed placement

# The stock flow repairs setup only after the clock tree. The top repairs
# here too, after legalization has moved the cells, so that the placed
# database starts the tree stage with its long channel nets already sized
# and buffered. A second legalization places the new cells.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
detailed_placement
utl::info FLW 913 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# supply pins of the new buffers
global_connect
