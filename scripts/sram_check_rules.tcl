# --------------------------------------------------------------
# sram_check_rules.tcl   Specified SRAM check derates and their readings
# --------------------------------------------------------------

# Setup and hold times of the typical SRAM views, as multiples of the
# library's own (Specification, section Clocks and modes)
set sram_check_figures {
  slow     {setup 2.0  hold 1.5}
  typical  {setup 1.1  hold 1.1}
  fast     {setup 1.1  hold 1.1}
}

# The setup or hold time that the timer uses at a data pin for a rise
# or a fall there, in ps, derates included; empty without such a check
proc sram_used_check {pin check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths -${edge}_to $pin -path_delay $delay] 0]
  if {$path_end eq "" || ![$path_end is_check] || [$path_end check_role] ne $check} { return "" }
  return [expr {[$path_end margin] * 1e12}]
}

# The library's own time for the same check, in ps, read from the
# timing graph, which holds check arcs before any derate. Every corner
# is a session of its own, so the first analysis point is the early
# one and the last the late one.
proc sram_library_check {pin check edge} {
  set value ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set graph_edge [$edges next]
    if {[$graph_edge role] ne $check} continue
    foreach arc [$graph_edge timing_arcs] {
      if {[$arc to_edge_name] ne $edge} continue
      set delays [$graph_edge arc_delays $arc]
      set value [expr {[lindex $delays [expr {$check eq "setup" ? "end" : 0}]] * 1e12}]
    }
  }
  $edges finish
  return $value
}
