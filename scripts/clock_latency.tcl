# --------------------------------------------------------------
# clock_latency.tcl   Clock insertion per partition
# --------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
read_sdc $::env(CHECK_SDC)
# Clocks are propagated before any estimate: the estimate leaves out
# the nets of an ideal clock, which read the top's registers without
# their tree's wires (86.5 to 291.8 ps where the tree stage's report
# gave 564.5 to 591.5 ps).
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "CHECK %-22s %s  %s" $rule [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

# ==============================================================
# Sinks
# ==============================================================
# Register and SRAM clock pins, rising edge, late and early. A
# hardened bank is one sink group at the top. Its own run tables its
# registers' arrivals from the clock pin over a range of transitions
# at that pin, and the row at the transition that the top's tree gives
# the pin is added to the arrival there. A driving cell in the bank's
# SDC would add its own delay, which that arrival already holds.
set inner [dict create]
if {[info exists ::env(CHECK_BLOCK_LATENCY)] && $::env(CHECK_BLOCK_LATENCY) ne ""} {
  set handle [open $::env(CHECK_BLOCK_LATENCY)]
  foreach {master slew early mean late} [read $handle] {
    dict lappend inner $master [list $slew $early $mean $late]
  }
  close $handle
}

proc at_slew {table slew} {
  set below [lindex $table 0]
  foreach row [lrange $table 1 end] {
    if {$slew <= [lindex $row 0]} {
      set fraction [expr {($slew - [lindex $below 0]) / double([lindex $row 0] - [lindex $below 0])}]
      return [lmap low [lrange $below 1 end] high [lrange $row 1 end] {
        expr {$low + $fraction * ($high - $low)}
      }]
    }
    set below $row
  }
  return {}
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match ICG* [[$inst cell] name]]} continue
  dict lappend groups [$block getName] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match crag_* $master]} continue
  if {![dict exists $inner $master]} {
    verdict latency_[$inst getName] 0 "no latency table of $master in CHECK_BLOCK_LATENCY"
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set table [lsort -real -index 0 [dict get $inner $master]]
  set slew [get_property $pin slew_max_rise]
  set row [expr {$slew < [lindex $table 0 0] ? {} : [at_slew $table $slew]}]
  if {$row eq {}} {
    verdict latency_[$inst getName] 0 [format "clock transition %.1f ps at the pin outside the table of %s" $slew $master]
    continue
  }
  lassign $row early mean late
  puts [format "LATENCY %-14s clock pin transition %.1f ps, arrival %.1f ps" [$inst getName] $slew [get_property $pin arrival_max_rise]]
  dict lappend groups [$inst getName] [list [expr {[get_property $pin arrival_min_rise] + $early}] \
    [expr {[get_property $pin arrival_max_rise] + $late}] [expr {[get_property $pin arrival_max_rise] + $mean}]]
}

# ==============================================================
# Table
# ==============================================================
puts [format "LATENCY %-14s %8s %8s %8s %8s" partition sinks early_ps mean_ps late_ps]
set all_early {}
set all_late {}
dict for {name sinks} $groups {
  set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
  set late  [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set means [lmap sink $sinks {lindex $sink end}]
  set mean  [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  puts [format "LATENCY %-14s %8d %8.1f %8.1f %8.1f" $name [llength $sinks] $early $mean $late]
  lappend all_early $early
  lappend all_late $late
}

# ==============================================================
# Table for the level above
# ==============================================================
# The clock pin's transition is swept with no driving cell, so the
# SDC given here must not set one on the clock pin. The level's own
# verdict takes the latest arrival over the table.
if {[info exists ::env(CHECK_LATENCY_OUT)]} {
  set clock_pins [get_ports [lmap pin [get_property [lindex [all_clocks] 0] sources] {get_full_name $pin}]]
  set rows {}
  foreach slew $::env(CHECK_LATENCY_SLEWS) {
    set_input_transition $slew $clock_pins
    set sinks {}
    foreach pin [all_registers -clock_pins] {
      if {[string match ICG* [[[$pin instance] cell] name]]} continue
      lappend sinks [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
    set late  [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set mean  [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    puts [format "LATENCY %-14s transition %5.1f ps %8.1f %8.1f %8.1f" [$block getName] $slew $early $mean $late]
    lappend rows [format "%s %.1f %.1f %.1f %.1f" [$block getName] $slew $early $mean $late]
    if {$late > [lindex $all_late 0]} {
      set all_early [list $early]
      set all_late [list $late]
    }
  }
  set handle [open $::env(CHECK_LATENCY_OUT) w]
  puts $handle [join $rows \n]
  close $handle
}

set insertion [tcl::mathfunc::max {*}$all_late]
set spread [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]
puts [format "FIGURE clock_insertion_ps %.1f" $insertion]
puts [format "FIGURE clock_latency_spread_ps %.1f" $spread]

# Without a built tree the figures are those of one unbuffered net.
# A tree buffer is a buffer that drives a clock net.
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} { incr clock_buffers }
}
verdict clock_tree [expr {$clock_buffers > 0}] "$clock_buffers clock tree buffers"
verdict clock_insertion [expr {$insertion <= 595.0}] [format "%.1f ps from the clock pin, limit 595 ps" $insertion]
exit [expr {$failures ? 1 : 0}]
