# --------------------------------------------------------------
# place.mk     Top placement settings
# --------------------------------------------------------------

export PLACE_DENSITY                     = 0.60
export TNS_END_PERCENT                   = 100
export POST_GLOBAL_PLACE_TCL             = $(CRAG_ROOT)/flow/crag_tpf/stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CRAG_ROOT)/flow/lib/connect.tcl
export LAYER_PARASITICS_FILE             = $(CRAG_ROOT)/flow/crag_tpf/parasitics.tcl

# ==============================================================
# Corners after synthesis
# ==============================================================
# Setup is repaired at SS and hold at SS and FF in one session,
# with the bank's slow and fast views.
CRAG_FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(CRAG_FAKERAM_LIBS) $(CRAG_BANK_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(CRAG_FAKERAM_LIBS) $(CRAG_BANK_FAST_LIB)
export HOLD_SLACK_MARGIN = 10
