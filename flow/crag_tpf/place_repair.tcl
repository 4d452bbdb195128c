# --------------------------------------------------------------
# place_repair.tcl   Top before placement's timing repair
# --------------------------------------------------------------
# The buffers that repair_design put on the long wires are swapped
# to x12 or larger before timing repair, which then sees the flights
# as the later stages build them. The detailed placement after the
# repair legalizes the larger cells.
source $::env(CRAG_ROOT)/flow/crag_tpf/long_wires.tcl
crag_long_wire_buffers
