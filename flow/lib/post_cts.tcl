# --------------------------------------------------------------
# post_cts.tcl   SRAM clocks, port budgets, then repair
# --------------------------------------------------------------

if {[info exists ::crag_sram_clocks]} {
  crag_attach_sram_clocks
}

# The budgets count from the mean register clock, which exists
# only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CRAG_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
