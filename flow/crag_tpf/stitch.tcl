# --------------------------------------------------------------
# stitch.tcl   Top scan chains, stitched after global placement
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/scan.tcl
source $::env(CRAG_SETTINGS)

crag_scan_stitch $scan_chains
