# --------------------------------------------------------------
# place.mk     Bank placement settings
# --------------------------------------------------------------

export PLACE_DENSITY                     = 0.62
export TNS_END_PERCENT                   = 100
export POST_GLOBAL_PLACE_TCL             = $(CRAG_ROOT)/flow/crag_bank/stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CRAG_ROOT)/flow/lib/connect.tcl

# ==============================================================
# Corners
# ==============================================================
# From placement on, repair sees setup at SS and hold at FF in one
# session. The SRAM views are typical only and join both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flat timing reads hold inside a bank a few ps worse than the bank
# alone, and sign-off read the flow's 12 ps as 3.8 ps on scan paths at
# FF (bank-route-8).
export HOLD_SLACK_MARGIN  = 18

# Setup read 27 ps worse once routed and extracted than at global
# route (run bank-route-4), so repair aims that much past zero.
export SETUP_SLACK_MARGIN = 25
