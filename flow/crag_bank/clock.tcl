# --------------------------------------------------------------
# clock.tcl   Bank clock tree settings
# --------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is
# routed on M4 and M5, which are nearer 20.
set_wire_rc -clock -layer M5
