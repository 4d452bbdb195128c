# --------------------------------------------------------------
# cts.mk       Bank clock tree settings
# --------------------------------------------------------------

export PRE_CTS_TCL            = $(CRAG_ROOT)/flow/crag_bank/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CRAG_ROOT)/flow/lib/post_cts.tcl
export CRAG_SDC               = $(SDC_FILE)
