# After global placement: link stages beside their partitions, then scan chains

source $::env(VBE_TOP_FLOW)/link_stages.tcl
source $::env(VBE_TOP_FLOW)/scan_chains.tcl
