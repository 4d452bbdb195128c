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

# The bank is placed from the abstract of its placed database. Its
# RTL is read too and left a black box, so the SRAM views it names
# are loaded as well.
export ADDITIONAL_LEFS   = $(CRAG_BANK_LEF) \
                           $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS   = $(CRAG_BANK_LIB) \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SYNTH_BLACKBOXES  = crag_bank

# ==============================================================
# Settings by stage
# ==============================================================
include $(CRAG_ROOT)/flow/crag_tpf/synth.mk
include $(CRAG_ROOT)/flow/crag_tpf/floorplan.mk
include $(CRAG_ROOT)/flow/crag_tpf/place.mk
