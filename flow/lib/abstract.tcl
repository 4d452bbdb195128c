# --------------------------------------------------------------
# abstract.tcl   Bank LEF or one corner's Liberty view
# --------------------------------------------------------------
read_db $::env(CRAG_DB)
set block [ord::get_db_block]

# ==============================================================
# Physical view
# ==============================================================
if {[info exists ::env(CRAG_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(CRAG_LEF)
  puts "VIEW lef from [file tail $::env(CRAG_DB)]"
  exit
}

# ==============================================================
# Libraries of the corner
# ==============================================================
# Only one corner is loaded. With several, write_timing_model gives
# every view the slow corner's clock to output.
set role $::env(SIGNOFF_ROLE)
foreach lib $::env(CRAG_LIBS) { read_liberty $lib }

# ==============================================================
# Parasitics
# ==============================================================
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {[info exists ::env(CRAG_SPEF)] && $::env(CRAG_SPEF) ne ""} {
  read_spef $::env(CRAG_SPEF)
  set source "parasitics from [file tail $::env(CRAG_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set source "extracted parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate of the parasitics"
}

# ==============================================================
# Constraints
# ==============================================================
# The budgets count from the mean register clock, which needs the
# built tree and its parasitics before the SDC is read.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(CRAG_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# ==============================================================
# Timing view
# ==============================================================
set library crag_bank_$role
write_timing_model -library_name $library -cell_name crag_bank $::env(CRAG_LIB)
puts "VIEW $library from [file tail $::env(CRAG_DB)], $source"
puts "note: $library times the SRAMs by their typical view, derated for the $role corner"
if {!$routed} {
  puts "note: $library is an estimate: unrouted database, ideal clock, $source"
}
