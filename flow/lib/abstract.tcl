# --------------------------------------------------------------
# abstract.tcl   Bank LEF or one corner's Liberty view
# --------------------------------------------------------------
read_db $::env(CRAG_DB)
set block [ord::get_db_block]

# ==============================================================
# Physical view
# ==============================================================
# Each occupied layer's obstruction is the bounding box of its shapes,
# which moves with the routing. It is drawn over the whole height of
# the bank instead: with its lower edge at 0.139 um (bank-route-6),
# pdngen at the top left a VDD channel below every bank (PDN-0179).
if {[info exists ::env(CRAG_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(CRAG_LEF)
  set height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set handle [open $::env(CRAG_LEF)]
  set lines [split [read $handle] \n]
  close $handle
  set inside 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> lead x1 x2]} {
      set line [format "%s%s 0 %s %s ;" $lead $x1 $x2 $height]
    }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    lappend out $line
  }
  set handle [open $::env(CRAG_LEF) w]
  puts -nonewline $handle [join $out \n]
  close $handle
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

# A routed bank is timed on the final stage's SPEF, the extraction
# that sign-off repeats. Parasitics extracted in this session were not
# used by the timer: bank-route-7's slow view, so written, read a clock
# tree of 62 to 90 ps where the SPEF gives 113 to 175 ps, and a clock
# to cfg_rdata[4] of 177 ps where the bank times 270 ps.
if {$routed} {
  if {![info exists ::env(CRAG_SPEF)] || ![file isfile $::env(CRAG_SPEF)]} {
    puts "Error: a routed bank needs its final SPEF (CRAG_SPEF)"
    exit 1
  }
  read_spef $::env(CRAG_SPEF)
  set source "parasitics from [file tail $::env(CRAG_SPEF)]"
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
