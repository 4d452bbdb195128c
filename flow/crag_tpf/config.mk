# --------------------------------------------------------------
# config.mk   Top level flow setup
# --------------------------------------------------------------

# ==============================================================
# Design
# ==============================================================
export PLATFORM          = asap7
export DESIGN_NAME       = crag_tpf
export DESIGN_NICKNAME   = crag_tpf
export VERILOG_FILES     = $(CRAG_TOP_FILES)
export SDC_FILE          = $(CRAG_ROOT)/constraints/crag_tpf/flow.sdc
export CRAG_ROOT
export CRAG_SETTINGS     = $(CRAG_ROOT)/flow/crag_tpf/settings.tcl

# The bank is placed from the abstract of its placed database and
# read in synthesis from its timing model alone.
export ADDITIONAL_LEFS   = $(CRAG_BANK_LEF)
export ADDITIONAL_LIBS   = $(CRAG_BANK_LIB)
export ADDITIONAL_GDS    = $(CRAG_BANK_GDS)

# ==============================================================
# Settings by stage
# ==============================================================
include $(CRAG_ROOT)/flow/crag_tpf/synth.mk
include $(CRAG_ROOT)/flow/crag_tpf/floorplan.mk
include $(CRAG_ROOT)/flow/crag_tpf/place.mk
include $(CRAG_ROOT)/flow/crag_tpf/cts.mk
include $(CRAG_ROOT)/flow/crag_tpf/route.mk
include $(CRAG_ROOT)/flow/crag_tpf/detail_route.mk
include $(CRAG_ROOT)/flow/crag_tpf/eco.mk
