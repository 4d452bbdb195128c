# --------------------------------------------------------------
# cts.mk       Bank clock tree settings
# --------------------------------------------------------------

# ==============================================================
# Tree
# ==============================================================
# SLVT buffers and an x16 root took the registers' mean arrival at
# SS from 283 to 229 ps after the tree (placement parasitics), and
# the spread from 39 to 24 ps. Three buffers below the root only
# delay the free registers to the clock gates' branches.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                                -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(CRAG_ROOT)/flow/crag_bank/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CRAG_ROOT)/flow/lib/post_cts.tcl
export CRAG_SDC               = $(SDC_FILE)
