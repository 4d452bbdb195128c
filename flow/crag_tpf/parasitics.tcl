# --------------------------------------------------------------
# parasitics.tcl   Top wire estimate: long nets over the banks
# --------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The banks block M1 to M5, so every top net that crosses one runs
# on M6 or M7. Those nets carry nearly all of the top's wire, and
# the platform's signal estimate of 32 ohm/um made repair string
# repeaters 180 um apart with slews of 300 ps on them.
set_wire_rc -signal -layer M6
