# --------------------------------------------------------------
# clock.tcl   Bank clock tree settings
# --------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is
# routed on M4 and M5, which are nearer 20.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off
# the net here and hung on the register tree after it is built.
source $::env(CRAG_ROOT)/flow/lib/sram_clock.tcl
crag_detach_sram_clocks
