# --------------------------------------------------------------
# place.mk     Top placement settings
# --------------------------------------------------------------

export PLACE_DENSITY                     = 0.60
export TNS_END_PERCENT                   = 100
export POST_GLOBAL_PLACE_TCL             = $(CRAG_ROOT)/flow/crag_tpf/stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CRAG_ROOT)/flow/lib/connect.tcl
