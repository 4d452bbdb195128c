# --------------------------------------------------------------
# place.mk     Top placement settings
# --------------------------------------------------------------

export PLACE_DENSITY                     = 0.60
export TNS_END_PERCENT                   = 100
export POST_GLOBAL_PLACE_TCL             = $(CRAG_ROOT)/flow/crag_tpf/stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(CRAG_ROOT)/flow/crag_tpf/place_repair.tcl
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

# The flow repairs hold to 10 ps. A margin of 25 ps took in every
# scan path, which put 7,046 hold buffers after the tree (9.6% of the
# top's cell area) in top-route-9, stopped in global route.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 15 ps, for the rest of the gap between the
# estimate and the extracted wires.
export SETUP_SLACK_MARGIN = 15

# Slew and capacitance are repaired to 85% of their limits. On the
# estimate of global route top-route-8 left none over the limit, and
# sign-off found 152 slews over it on the extracted long wires.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15

# ==============================================================
# Long wires
# ==============================================================
# Buffers on nets that span this many um or more are x12 or larger
# (long_wires.tcl), after repair at placement and at global route.
export CRAG_LONG_WIRE_SPAN   = 40
export CRAG_LONG_WIRE_BUFFER = BUFx12f_ASAP7_75t_SL
