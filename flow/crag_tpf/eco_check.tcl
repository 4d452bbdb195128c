# --------------------------------------------------------------
# eco_check.tcl   Top ECO result against the routed database
# --------------------------------------------------------------
# The repaired top is timed on its own extraction. The stage stops
# when a figure that failed on the routed top ends worse, or one
# that passed now fails. A slack that stays met may shrink.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_unchecked.odb 5_route.sdc

set ::crag_eco_spef $::env(RESULTS_DIR)/5_6_eco.spef
source $::env(CRAG_ROOT)/flow/crag_tpf/eco_timing.tcl

set stream [open $::env(RESULTS_DIR)/5_6_eco_before.txt r]
set before [read $stream]
close $stream
set stream [open $::env(RESULTS_DIR)/5_6_eco_summary.txt r]
set summary [read $stream]
close $stream

# Violations after each pass of the router, from the route sessions'
# logs in order. A pass that a DRT-1231 stopped has a start and no
# count; it is counted as stopped, and the passes of a session that
# it stopped are not the result's.
set passes {}
set stopped 0
set logs [lsort -dictionary [glob -nocomplain $::env(LOG_DIR)/5_6_eco_route_*.log]]
if {[llength $logs] == 0} {
  utl::error FLW 980 "No log of the repair stage's route (5_6_eco_route_*.log)."
}
foreach log $logs {
  set passes {}
  set pending ""
  set stream [open $log r]
  while {[gets $stream line] >= 0} {
    if {[regexp {DRT-0195\] Start (\d+)} $line -> pass]} {
      if {$pending ne ""} { incr stopped }
      set pending $pass
    } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
      if {$pending eq ""} { utl::error FLW 998 "A count of violations without its pass in [file tail $log]." }
      lappend passes $pending $count
      set pending ""
    } elseif {[string match *DRT-1231* $line] && $pending ne ""} {
      incr stopped
      set pending ""
    }
  }
  close $stream
  if {$pending ne ""} { incr stopped }
}
if {[llength $passes] == 0} {
  utl::error FLW 980 "No complete pass of the detailed router in [file tail [lindex $logs end]]."
}

set after [crag_eco_figures]
set lines [list [crag_eco_line routed $before] [crag_eco_line repaired $after]]
dict with summary {
  lappend lines "ECO changed    $nets nets ($far_nets on the far flights), $cells cells added, $resized resized"
  lappend lines "ECO markers    $marker_nets nets routed again at sign-off's layout markers"
  lappend lines "ECO route      [join [lmap {pass count} $passes { format "pass %d %d" $pass $count }] {, }]; $violations left, [format %.1f $minutes] minutes"
  foreach fix $fixes { lappend lines "ECO route fix  $fix" }
  if {[info exists cut_nets] && [llength $cut_nets]} {
    lappend lines "ECO cuts       V1 corner spacing, nets routed again: [join $cut_nets {, }]"
  }
  if {[llength $access_pins]} {
    lappend lines "ECO access     $stopped passes stopped by DRT-1231 in [expr {[llength $logs] - 1}] sessions; nets of [join $access_pins {, }] routed again"
  }
}
set report [open $::env(REPORTS_DIR)/5_6_eco.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ==============================================================
# Figures that ended worse
# ==============================================================
# Slacks and negative sums in ps, with half a picosecond for the
# rounding of the reports; counts of limit misses exactly.
set worse {}
foreach key {setup_wns setup_tns hold_fast hold_slow hold_tns} {
  set limit [expr {min([dict get $before $key], 0.0) - 0.5}]
  if {[dict get $after $key] < $limit} {
    lappend worse [format "%s %.1f from %.1f" $key [dict get $after $key] [dict get $before $key]]
  }
}
foreach key {slew capacitance} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend worse "$key misses [dict get $after $key] from [dict get $before $key]"
  }
}

if {[llength $worse]} {
  utl::error FLW 977 "ECO made timing worse: [join $worse {, }]."
}
utl::info FLW 978 "ECO: no figure worse than on the routed database."
