# After global placement: shared tie cells, spare cells, then the scan chains, which take the
# spare flops too
source $::env(FLOW_SCRIPTS)/tie_share.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
