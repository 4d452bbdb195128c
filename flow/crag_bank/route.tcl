# --------------------------------------------------------------
# route.tcl   Bank global routing capacity
# --------------------------------------------------------------

# The stock 25% reserve left one overflowing gcell beside the east
# history SRAM's pins after repair at global route, with 31% usage
# over the bank. A 20% reserve leaves that edge its tracks.
set_global_routing_layer_adjustment M2-M5 0.20
set_routing_layers -clock M4-M5
set_routing_layers -signal M2-M5
