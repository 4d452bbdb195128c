# --------------------------------------------------------------
# port_offsets.tcl   Port paths at sign-off's reference register
# --------------------------------------------------------------
# Sourced after eco_timing.tcl (swap.tcl).

# ports.sdc counts the port budgets from the register that
# at_mean_arrival picks: in this session of two corners, the one
# nearest the mean clock at both. Sign-off times each corner in a
# session of its own and so counts from the register nearest that
# corner's mean. On top-route-16's repaired top the two lay apart,
# and reg_addr[9] to u_regs/flush_select[13] read +5.2 ps of setup at
# SS here and -8.3 ps at sign-off. The offset at each corner is the
# clock arrival (ps, midway between early and late) of sign-off's
# register less that of this session's. A path from an input port
# then has sign-off's setup slack less the offset and its hold slack
# plus the offset; a path to an output port the other way round. The
# flow's own 20 ps of input hold margin (flow.sdc) stays on top, so
# the hold of an input path reads that much worse than sign-off's.
proc crag_port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 918 "Port offsets: [llength $chosen] reference registers chosen for clk, not one."
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set times [dict create]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising clk]} { dict set times [sta::get_full_name $pin] [dict get $rising clk] }
  }
  set label [sta::get_full_name $reference]
  if {![dict exists $times $label]} {
    utl::error FLW 919 "Port offsets: no rising clock arrival at the reference $label."
  }
  set offsets [dict create]
  dict for {corner mean} $means {
    # As at_mean_arrival ranks them: nearest first, then by name
    set ranked {}
    dict for {pin corners} $times {
      lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] $pin]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set offset [expr {[dict get $times $nearest $corner] - [dict get $times $label $corner]}]
    dict set offsets $corner [sta::time_sta_ui $offset]
    utl::info FLW 906 [format "Port budgets at %s: sign-off counts from %s, %.1f ps from this session's %s." \
      $corner $nearest [sta::time_sta_ui $offset] $label]
  }
  return $offsets
}

# A path's slack as sign-off reads it, for max (setup) or min (hold)
proc crag_signoff_slack {path side offset} {
  set slack [get_property $path slack]
  set sign [expr {$side eq "max" ? -1 : 1}]
  if {[[get_property $path startpoint] is_top_level_port]} { set slack [expr {$slack + $sign * $offset}] }
  if {[[get_property $path endpoint] is_top_level_port]} { set slack [expr {$slack - $sign * $offset}] }
  return $slack
}
