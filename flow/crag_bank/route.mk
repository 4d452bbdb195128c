# --------------------------------------------------------------
# route.mk     Bank routing settings
# --------------------------------------------------------------

# ==============================================================
# Global route
# ==============================================================
# Repair at global route uses the routed estimate, and antenna
# repair runs before the detailed router starts.
export PRE_GLOBAL_ROUTE_TCL         = $(CRAG_ROOT)/flow/crag_bank/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL        = $(CRAG_ROOT)/flow/lib/route_report.tcl

# ==============================================================
# Detailed route
# ==============================================================
export DETAILED_ROUTE_END_ITERATION = 64
