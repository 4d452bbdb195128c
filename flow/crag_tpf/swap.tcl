# --------------------------------------------------------------
# swap.tcl   Threshold swaps on the repaired, routed top
# --------------------------------------------------------------
# The repair stage times its edits on the extraction of the database
# that it reads, and the nets that it routes again can come out
# slower. Setup left after it is repaired here by threshold swaps
# alone: the kit's flavours of a cell share one layout, so no wire
# changes and the stage's extraction stays valid.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::crag_eco_spef $::env(RESULTS_DIR)/5_6_eco.spef
source $::env(CRAG_ROOT)/flow/crag_tpf/eco_timing.tcl

set block [ord::get_db_block]
set before [crag_eco_figures]
puts [crag_eco_line repaired $before]

# Layout of each cell before the swaps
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
# Every data cell of a failing path at SS that has an SLVT flavour
# takes it, worst paths first, until setup is met with the repair
# stage's margin or no cell is left to swap. Clock cells keep their
# flavour, so the tree's arrivals stay as built. repair_timing's own
# swap move needs global route's state, which this session lacks.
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

# Paths are judged at sign-off's slack and flat timing's: port paths
# are corrected by the offsets of both reference registers at each
# corner and read at the worse (port_offsets.tcl).
source $::env(CRAG_ROOT)/flow/crag_tpf/port_offsets.tcl
set offsets [crag_port_offsets]

# A cell that also lies on a short path is swapped only where hold
# keeps the repair stage's margin: the swap is undone when the worst
# hold slack through the cell's outputs, at either corner, then falls
# below CRAG_ECO_HOLD_MARGIN and below what it was. In the first run
# of this stage on top-route-16's repaired top, 69 swaps for 17 paths
# took hold at FF from +6.3 to -8.0 ps.
proc crag_hold_through {sta_inst offsets} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    if {[get_property $pin direction] ne "output"} continue
    dict for {corner corner_offsets} $offsets {
      # The worst paths through the pin, and the worst from an input
      # port and to an output port, whose offsets can make them worse.
      # Each search frees the paths of the one before, so each is read
      # at once.
      foreach search [list \
        [list -through $pin -group_path_count 10 -endpoint_path_count 1] \
        [list -from [all_inputs] -through $pin -group_path_count 1] \
        [list -through $pin -to [all_outputs] -group_path_count 1]] {
        foreach path [find_timing_paths -path_delay min -corner $corner {*}$search] {
          set slack [crag_signoff_slack $path min $corner_offsets]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
    }
  }
  return $worst
}

set margin $::env(CRAG_ECO_SETUP_MARGIN)
set hold_margin $::env(CRAG_ECO_HOLD_MARGIN)
set rounds 20
set paths_per_round 50
set refused [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set reach [expr {$margin + [tcl::mathfunc::max {*}[lmap offset [dict get $offsets slow] { expr {abs($offset)} }]]}]
  # The worst paths, and those from the inputs and to the outputs,
  # whose offsets can make them worse than the paths before them. Each
  # search frees the paths of the one before, so each is read at once.
  # The cells are listed first: a timing query after a swap updates
  # the timing graph, and the paths found before then no longer read.
  set paths {}
  set cells {}
  foreach search [list {} [list -from [all_inputs]] [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $reach \
                    -group_path_count [expr {4 * $paths_per_round}] -endpoint_path_count 1 {*}$search] {
      if {[crag_signoff_slack $path max [dict get $offsets slow]] >= $margin} continue
      if {[llength $paths] >= $paths_per_round} break
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$ends in $paths} continue
      lappend paths $ends
      foreach point [get_property $path points] {
        set sta_inst [[get_property $point pin] instance]
        if {[catch {sta::sta_to_db_inst $sta_inst} inst] || $inst eq "NULL" || $inst eq ""} continue
        lappend cells [list $sta_inst $inst]
      }
    }
  }
  if {[llength $paths] == 0} break
  set count 0
  set undone 0
  foreach cell $cells {
    lassign $cell sta_inst inst
    if {[dict exists $refused [$inst getName]]} continue
    set faster [crag_faster $inst]
    if {$faster eq "NULL" || [crag_clock_cell $inst]} continue
    set slower [$inst getMaster]
    set hold_before [crag_hold_through $sta_inst $offsets]
    $inst swapMaster $faster
    set hold_after [crag_hold_through $sta_inst $offsets]
    if {$hold_after ne "" && $hold_after < $hold_margin && ($hold_before eq "" || $hold_after < $hold_before)} {
      $inst swapMaster $slower
      dict set refused [$inst getName] [format "%s to %.1f ps" \
        [expr {$hold_before eq "" ? "unconstrained" : [format %.1f $hold_before]}] $hold_after]
      incr undone
      continue
    }
    incr count
  }
  utl::info FLW 962 "Swap round $round: [llength $paths] paths within ${margin} ps, $count cells swapped, $undone swaps undone for hold."
  if {$count == 0} break
}
dict for {name hold} $refused {
  utl::info FLW 917 "Swap stage: $name keeps its flavour; its swap took hold from $hold."
}
# The figures after the swaps come from a full update: after the swaps
# and hold queries above, the incremental one read setup at SS as
# -1,280.0 ps with no failing endpoint, and the final report +5.2 ps.
sta::delays_invalid
sta::find_timing_cmd 1
set after [crag_eco_figures]
puts [crag_eco_line swapped $after]

# ==============================================================
# Checks
# ==============================================================
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $layouts $name]} {
    utl::error FLW 968 "Swap stage: cell $name was added."
  }
  if {[dict get $layouts $name] ne [crag_layout $inst]} {
    utl::error FLW 967 "Swap stage: cell $name changed its layout or place."
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swaps "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $layouts]} {
  utl::error FLW 966 "Swap stage: cells were removed."
}

# A swap may not cost hold or slew where they were met
foreach figure {hold_fast hold_slow} {
  if {[dict get $after $figure] < 0 && [dict get $after $figure] < [dict get $before $figure]} {
    utl::error FLW 965 "Swap stage: $figure fell from [dict get $before $figure] to [dict get $after $figure]."
  }
}
foreach figure {slew capacitance} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    utl::error FLW 964 "Swap stage: $figure violations rose from [dict get $before $figure] to [dict get $after $figure]."
  }
}

set report [open $::env(REPORTS_DIR)/5_7_swap.rpt w]
puts $report [crag_eco_line repaired $before]
puts $report [crag_eco_line swapped $after]
puts $report "SWAP   [llength $swaps] cells"
foreach swap $swaps { puts $report "  $swap" }
close $report
utl::info FLW 963 "Swap stage: [llength $swaps] cells swapped."

write_db $::env(RESULTS_DIR)/5_7_swap.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_swap.sdc
