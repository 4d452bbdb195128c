# --------------------------------------------------------------
# floorplan.tcl   Bank floorplan hook: scan flop swap
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/scan.tcl

crag_scan_swap scan_en
