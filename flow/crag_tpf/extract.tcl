# --------------------------------------------------------------
# extract.tcl   Top parasitics as sign-off extracts them
# --------------------------------------------------------------
# A session of its own that writes only the SPEF. After
# extract_parasitics the detailed router read the database as if
# every net were shorted (616,251 violations a tenth into its first
# pass, against 604 without it), so the repair session reads the
# SPEF and never extracts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CRAG_EXTRACT_DB) 5_route.sdc

# Cut resistances as sign-off sets them
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(CRAG_EXTRACT_SPEF)
