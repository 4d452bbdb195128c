# --------------------------------------------------------------
# abstract.tcl   Bank LEF and timing model from its placed database
# --------------------------------------------------------------
foreach lib $::env(CRAG_LIBS) { read_liberty $lib }
read_db $::env(CRAG_DB)
read_sdc $::env(CRAG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(CRAG_OUT)
write_abstract_lef -bloat_occupied_layers $out/crag_bank.lef
write_timing_model -library_name crag_bank_slow $out/crag_bank.lib
