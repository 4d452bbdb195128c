# --------------------------------------------------------------
# swap.tcl   Threshold swaps on the routed bank
# --------------------------------------------------------------
# Setup read worse once routed and extracted than at global route,
# and the repair's margin did not always cover it (bank-route-9). The
# paths left short between registers are mended here by threshold
# swaps alone: the kit's flavours of a cell share one layout, so no
# wire changes. Paths from or to a port are left alone, so that the
# bank's timing views stay as the top's flow read them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Budgets from the mean clock of the built tree
set ::clock_tree_built 1
read_sdc $::env(CRAG_SDC)
set_propagated_clock [all_clocks]

# One set of extraction rules serves both corners, and each corner
# reads the SPEF on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_swap_routed.spef
}

proc crag_figures {} {
  dict create \
    setup_wns   [worst_slack -max -corner slow] \
    hold_fast   [worst_slack -min -corner fast] \
    hold_slow   [worst_slack -min -corner slow] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}

proc crag_line {label figures} {
  dict with figures {
    format "SWAP %-8s setup %7.1f ps  hold FF %6.1f ps  hold SS %6.1f ps  slew %3d  cap %3d" \
      $label $setup_wns $hold_fast $hold_slow $slew $capacitance
  }
}

set block [ord::get_db_block]
set before [crag_figures]
puts [crag_line routed $before]

# Layout and master of each cell before the swaps
proc crag_layout {inst} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} footprint
  return [list $footprint [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
}
set layouts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set layouts [$inst getName] [crag_layout $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ==============================================================
# Setup by threshold swaps
# ==============================================================
# Every data cell of a register-to-register path at SS within the
# margin that has an SLVT flavour takes it, worst paths first. Clock
# cells keep their flavour, so the tree's arrivals stay as built.
proc crag_faster {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]} { return NULL }
  return [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
}

proc crag_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set margin $::env(CRAG_SWAP_SETUP_MARGIN)
set starts [all_registers -clock_pins]
set ends   [all_registers -data_pins]
set rounds 20
set paths_per_round 50
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -slack_max $margin \
    -group_path_count $paths_per_round -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
      set faster [crag_faster $inst]
      if {$faster eq "NULL" || [crag_clock_cell $inst]} continue
      $inst swapMaster $faster
      incr count
    }
  }
  utl::info FLW 922 "Bank swap round $round: [llength $paths] paths within ${margin} ps, $count cells swapped."
  if {$count == 0} break
}
set after [crag_figures]
puts [crag_line swapped $after]

# ==============================================================
# Checks
# ==============================================================
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $layouts $name]} {
    utl::error FLW 928 "Bank swap: cell $name was added."
  }
  if {[dict get $layouts $name] ne [crag_layout $inst]} {
    utl::error FLW 927 "Bank swap: cell $name changed its layout or place."
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swaps "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $layouts]} {
  utl::error FLW 926 "Bank swap: cells were removed."
}

# A swap may not cost hold or slew where they were met
foreach figure {hold_fast hold_slow} {
  if {[dict get $after $figure] < 0 && [dict get $after $figure] < [dict get $before $figure]} {
    utl::error FLW 925 "Bank swap: $figure fell from [dict get $before $figure] to [dict get $after $figure]."
  }
}
foreach figure {slew capacitance} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    utl::error FLW 924 "Bank swap: $figure violations rose from [dict get $before $figure] to [dict get $after $figure]."
  }
}

set report [open $::env(REPORTS_DIR)/5_4_swap.rpt w]
puts $report [crag_line routed $before]
puts $report [crag_line swapped $after]
puts $report "SWAP   [llength $swaps] cells"
foreach swap $swaps { puts $report "  $swap" }
close $report
utl::info FLW 923 "Bank swap: [llength $swaps] cells swapped."

write_db $::env(RESULTS_DIR)/5_4_swap.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_swap.sdc
