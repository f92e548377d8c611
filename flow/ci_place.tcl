# QUICK CI PLACEMENT
# The CI build ends after global placement, so the chains are stitched and the
# placement checks run here instead of after detailed placement.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/place_check.tcl
