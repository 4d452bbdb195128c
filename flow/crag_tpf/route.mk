# --------------------------------------------------------------
# route.mk     Top routing and final stage settings
# --------------------------------------------------------------

# ==============================================================
# Global route
# ==============================================================
export PRE_GLOBAL_ROUTE_TCL = $(CRAG_ROOT)/flow/crag_tpf/route.tcl

# With full supply stacks over the banks, the top's wires still
# overflowed 24 gcells after 50 rounds. With two rows of cuts in each
# stack (pdn.tcl) the first pass had no overflow; the 50 rounds stay
# as a reserve.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# ==============================================================
# Final report
# ==============================================================
export PRE_FINAL_REPORT_TCL = $(CRAG_ROOT)/flow/crag_tpf/final.tcl
