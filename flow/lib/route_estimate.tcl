# --------------------------------------------------------------
# route_estimate.tcl   Global-route congestion of a placed level
# --------------------------------------------------------------
foreach lib $::env(CRAG_LIBS) { read_liberty $lib }
read_db $::env(CRAG_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers and the platform's track adjustment
set_routing_layers -signal $::env(CRAG_MIN_LAYER)-$::env(CRAG_TOP_LAYER) \
  -clock M4-$::env(CRAG_TOP_LAYER)
set_global_routing_layer_adjustment $::env(CRAG_MIN_LAYER)-$::env(CRAG_TOP_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(CRAG_REPORTS)/congestion.rpt
