# --------------------------------------------------------------
# floorplan.mk Bank floorplan settings
# --------------------------------------------------------------

# The outline comes from the synthesized area (outline.args).
export DIE_AREA            = $(CRAG_DIE_AREA)
export CORE_AREA           = $(CRAG_CORE_AREA)
export POST_FLOORPLAN_TCL  = $(CRAG_ROOT)/flow/crag_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CRAG_ROOT)/flow/crag_bank/macros.tcl
export IO_CONSTRAINTS      = $(CRAG_ROOT)/flow/crag_bank/pins.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export MACRO_PLACE_HALO    = 2.0 2.0
export PDN_TCL             = $(CRAG_ROOT)/flow/crag_bank/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
