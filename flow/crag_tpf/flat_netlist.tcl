# --------------------------------------------------------------
# flat_netlist.tcl   Netlist of the repaired top for the flat reference
# --------------------------------------------------------------
# The flat reference (flat_reference.tcl) links the repaired top
# with the bank's netlist. Cells without timing (fill, taps) are left
# out, as in the final stage's netlist.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_6_eco.v
