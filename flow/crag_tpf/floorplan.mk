# --------------------------------------------------------------
# floorplan.mk Top floorplan settings
# --------------------------------------------------------------

# The outline follows from the bank outline (outline.args).
export DIE_AREA            = $(CRAG_DIE_AREA)
export CORE_AREA           = $(CRAG_CORE_AREA)
export POST_FLOORPLAN_TCL  = $(CRAG_ROOT)/flow/crag_tpf/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CRAG_ROOT)/flow/crag_tpf/macros.tcl
export IO_CONSTRAINTS      = $(CRAG_ROOT)/flow/crag_tpf/pins.tcl
# The bank pins lie on M5 at the north edge, inside the abstract's
# M5 obstruction, so they are reached only from the band above the
# row. Rows and the core grid (pdn.tcl) keep 2 um from the banks'
# north and south edges, which leaves the pins 31 M6 and 41 M4
# tracks to turn on. The rest of each band holds rows for the
# repeaters of the bank wires. With no rows in the bands, the global
# placer spread those repeaters over the banks and repair grew them
# to about 30,000, which detailed placement could not legalize.
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 2.0
export MACRO_PLACE_HALO    = 1.0 1.0
export PDN_TCL             = $(CRAG_ROOT)/flow/crag_tpf/pdn.tcl

# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M6
export IO_PLACER_V           = M7
