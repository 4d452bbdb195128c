# --------------------------------------------------------------
# cts.mk       Bank clock tree settings
# --------------------------------------------------------------

# ==============================================================
# Tree
# ==============================================================
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(CRAG_ROOT)/flow/crag_bank/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CRAG_ROOT)/flow/lib/post_cts.tcl
export CRAG_SDC               = $(SDC_FILE)
