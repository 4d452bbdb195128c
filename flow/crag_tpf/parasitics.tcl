# --------------------------------------------------------------
# parasitics.tcl   Top wire estimate: long nets over the banks
# --------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The banks block M1 to M5, so every top net that crosses one runs
# on M6 or M7. Those nets carry nearly all of the top's wire, and
# the platform's signal estimate of 32 ohm/um made repair string
# repeaters 180 um apart with slews of 300 ps on them. Placement
# takes the platform's M6 values for every wire: with the fitted
# values below the region's short nets read 25% more capacitance,
# the placer drew 220 of the 307 port buffers over 20 um from their
# pins (137 in top-route-8), and the register port paths read -208
# ps after the tree (top-route-9, stopped in global route).
set_wire_rc -signal -layer M6

# The platform's layer values come from small flat blocks. The top's
# long nets run in dense buses on M6 and M7 over the banks, and there
# the extracted wires of run top-route-8 (make crag_tpf-long-nets,
# 653 nets over 200 um, a least-squares fit of each net's extracted
# R and C over its routed length by layer) gave:
#
#   layer  R ohm/um  platform   C fF/um  platform   routed
#   M4     25.3      20.3       0.242    0.189      10.7 mm
#   M6     13.1      11.9       0.199    0.176      140.6 mm
#   M7     16.9      12.5       (fit not stable)    24.3 mm
#
# The nets that ran over 90% on M6 had a median C of 0.208 fF/um and
# a 90th percentile of 0.238, and their extracted delay was a median
# 1.47 times the estimate. Global route's repair then saw -31 ps
# where sign-off read -211 ps, and left 152 slews over the limit.
# Global route and the stages after it take the fitted resistance
# and, for M6, a C between the median and the 90th percentile, so
# that repair sees the routed buses as extracted.
set_layer_rc -layer M4 -resistance 2.50E-02 -capacitance 2.10E-01
set_layer_rc -layer M6 -resistance 1.35E-02 -capacitance 2.20E-01
set_layer_rc -layer M7 -resistance 1.65E-02 -capacitance 1.60E-01

