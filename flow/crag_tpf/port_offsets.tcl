# --------------------------------------------------------------
# port_offsets.tcl   Port paths at the references of sign-off and flat timing
# --------------------------------------------------------------
# Sourced after eco_timing.tcl (swap.tcl).

# ports.sdc counts the port budgets from the register that
# at_mean_arrival picks: in this session of two corners, the one
# nearest the mean clock at both. Sign-off times each corner in a
# session of its own and so counts from the register nearest that
# corner's mean. On top-route-16's repaired top the two lay apart,
# and reg_addr[9] to u_regs/flush_select[13] read +5.2 ps of setup at
# SS here and -8.3 ps at sign-off. Flat timing counts from the
# register nearest the mean of both levels' registers, which the
# flat reference stage measures on this stage's netlists and
# extraction (flat_reference.tcl, one line a corner in
# CRAG_FLAT_REFERENCE); in top-route-17 it lay 13.5 ps after
# sign-off's at SS, and reg_addr[10] to u_regs/flush_select[4]
# passed sign-off and missed flat setup by 1.1 ps.
#
# The offset of a reference at each corner is its clock arrival (ps,
# midway between early and late) less that of this session's
# reference. A path from an input port then has that reference's
# setup slack less the offset and its hold slack plus the offset; a
# path to an output port the other way round. A port path is judged
# at the worse of sign-off's and flat timing's. The flow's own 20 ps
# of input hold margin (flow.sdc) stays on top, so the hold of an
# input path reads that much worse than sign-off's.
#
# The flat reference is measured on the bank's netlist, which this
# session lacks, and its arrival is taken as it is. The top's own
# registers are in both sessions: their mean arrival may differ by at
# most CRAG_FLAT_REFERENCE_TOLERANCE ps between the two, or the stage
# stops.
proc crag_flat_references {} {
  set handle [open $::env(CRAG_FLAT_REFERENCE)]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set found [dict create]
  foreach line $lines {
    if {![regexp {^FLAT (slow|fast) reference (\S+) (-?[0-9.]+) mean_all (-?[0-9.]+) registers \d+ mean_top (-?[0-9.]+) top_registers \d+$} \
            $line -> corner pin arrival mean_all mean_top]} {
      utl::error FLW 908 "Port offsets: line not understood in $::env(CRAG_FLAT_REFERENCE): $line"
    }
    dict set found $corner [list $pin $arrival $mean_top]
  }
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      utl::error FLW 909 "Port offsets: no flat reference for $corner in $::env(CRAG_FLAT_REFERENCE)."
    }
  }
  return $found
}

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
  set flat [crag_flat_references]
  set offsets [dict create]
  dict for {corner mean} $means {
    # As at_mean_arrival ranks them: nearest first, then by name
    set ranked {}
    dict for {pin corners} $times {
      lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] $pin]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set offset [sta::time_sta_ui [expr {[dict get $times $nearest $corner] - [dict get $times $label $corner]}]]
    utl::info FLW 906 [format "Port budgets at %s: sign-off counts from %s, %.1f ps from this session's %s." \
      $corner $nearest $offset $label]
    if {![dict exists $flat $corner]} {
      utl::error FLW 933 "Port offsets: no flat reference for the session's corner $corner."
    }
    lassign [dict get $flat $corner] flat_pin flat_arrival flat_mean_top
    set mean_top [sta::time_sta_ui $mean]
    if {abs($flat_mean_top - $mean_top) > $::env(CRAG_FLAT_REFERENCE_TOLERANCE)} {
      utl::error FLW 934 [format "Port offsets at %s: the top's registers have a mean clock of %.1f ps in the flat session and %.1f ps here." \
        $corner $flat_mean_top $mean_top]
    }
    set flat_offset [expr {$flat_arrival - [sta::time_sta_ui [dict get $times $label $corner]]}]
    utl::info FLW 907 [format "Port budgets at %s: flat timing counts from %s, %.1f ps from this session's %s (top registers' mean %.1f ps there, %.1f ps here)." \
      $corner $flat_pin $flat_offset $label $flat_mean_top $mean_top]
    dict set offsets $corner [list $offset $flat_offset]
  }
  return $offsets
}

# A path's slack, for max (setup) or min (hold), at the worse of the
# references whose offsets are given
proc crag_signoff_slack {path side offsets} {
  set slack [get_property $path slack]
  set sign [expr {$side eq "max" ? -1 : 1}]
  set from [[get_property $path startpoint] is_top_level_port]
  set to [[get_property $path endpoint] is_top_level_port]
  if {!$from && !$to} { return $slack }
  set worst ""
  foreach offset $offsets {
    set read $slack
    if {$from} { set read [expr {$read + $sign * $offset}] }
    if {$to} { set read [expr {$read - $sign * $offset}] }
    if {$worst eq "" || $read < $worst} { set worst $read }
  }
  return $worst
}
