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

# Hold is repaired to 25 ps. The input budgets count from a register
# near the mean clock, which the flow picks in its two-corner session
# and sign-off at each corner alone: in top-route-8 the flow read
# +0.9 ps at FF from miss_addr[39] where sign-off read -13.7 ps.
export HOLD_SLACK_MARGIN = 25

# Setup is repaired to 15 ps, for the rest of the gap between the
# estimate and the extracted wires.
export SETUP_SLACK_MARGIN = 15

# Slew and capacitance are repaired to 85% of their limits. On the
# estimate of global route top-route-8 left none over the limit, and
# sign-off found 152 slews over it on the extracted long wires.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15
