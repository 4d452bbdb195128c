# --------------------------------------------------------------
# config.mk   Bank partition flow setup
# --------------------------------------------------------------

# ==============================================================
# Design
# ==============================================================
export PLATFORM          = asap7
export DESIGN_NAME       = crag_bank
export DESIGN_NICKNAME   = crag_bank
export VERILOG_FILES     = $(CRAG_BANK_FILES)
export SDC_FILE          = $(CRAG_ROOT)/constraints/crag_bank/flow.sdc
export CRAG_ROOT
export CRAG_SETTINGS     = $(CRAG_ROOT)/flow/crag_bank/settings.tcl

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ==============================================================
# Settings by stage
# ==============================================================
include $(CRAG_ROOT)/flow/crag_bank/synth.mk
include $(CRAG_ROOT)/flow/crag_bank/floorplan.mk
include $(CRAG_ROOT)/flow/crag_bank/place.mk
include $(CRAG_ROOT)/flow/crag_bank/cts.mk
include $(CRAG_ROOT)/flow/crag_bank/route.mk
