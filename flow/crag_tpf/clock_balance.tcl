# --------------------------------------------------------------
# clock_balance.tcl   Bank clock pins balanced on the routed top
# --------------------------------------------------------------
# Sourced by eco.tcl, after eco_timing.tcl has read the extraction of
# the routed top at both corners.
#
# The H-tree is balanced as built: in top-route-14 the eight bank
# clock pins lay within 6 ps of each other after the tree stage. The
# detailed router then lays bus wires beside the tree's M6 wires, and
# their coupling made the pins 21.0 ps apart at SS and 19.3 ps at FF
# (sign-off's extraction), against the 15 ps of the specification
# (section Clock). Which nets a route puts beside the tree changes
# from run to run, so the tree is balanced again here, on the
# extraction of the routed top, by threshold flavour alone: the
# kit's flavours of a cell share one layout, so no wire changes and
# the extraction stays valid.
#
# The cells that may change are the quarter buffers, each of which
# drives two bank pins, and the half buffers, each of which drives
# two quarters. clk_half_0 also feeds the return buffer, so the half
# buffer of the west half moves the top's registers with banks 0 to 3.
# Every choice of flavour (SLVT, LVT, RVT) for these six cells is
# timed at SS and FF, and the stage keeps the one with the smallest
# spread of the bank pins, the larger of the two corners' spreads,
# with the fewest cells changed among equals. A choice may not make
# the latest bank pin later at SS, since that pin sets the domain's
# insertion (585.0 ps against 595 ps in top-route-14), nor move the
# top's tap later than CRAG_ECO_CLOCK_TAP_RISE at SS.

proc crag_clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 940 "Clock balance: no rising clock arrival at $pin ($corner): $text"
  }
  return $late
}

proc crag_clock_pins {} {
  set pins {}
  foreach index {0 1 2 3 4 5 6 7} { lappend pins u_bank$index/clk }
  return $pins
}

# Late arrivals of the bank pins and the tap at both corners
proc crag_clock_state {} {
  set state [dict create]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [crag_clock_pins] { lappend arrivals [crag_clock_arrival $pin $corner] }
    dict set state $corner pins $arrivals
    dict set state $corner spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    dict set state $corner latest [tcl::mathfunc::max {*}$arrivals]
    dict set state $corner tap [crag_clock_arrival $::env(CRAG_ECO_CLOCK_TAP) $corner]
  }
  return $state
}

proc crag_clock_line {label flavours state} {
  set line [format "CLOCK %-8s %-22s" $label [join $flavours " "]]
  foreach corner {slow fast} {
    append line [format "  %s spread %5.1f pins %s tap %.1f" [expr {$corner eq "slow" ? "SS" : "FF"}] \
      [dict get $state $corner spread] [join [lmap a [dict get $state $corner pins] {format %.1f $a}] " "] \
      [dict get $state $corner tap]]
  }
  return $line
}

proc crag_clock_balance {block report_file} {
  set db [ord::get_db]
  set cells {}
  set stems {}
  foreach name $::env(CRAG_ECO_CLOCK_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 941 "Clock balance: no cell $name." }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> stem]} {
      utl::error FLW 942 "Clock balance: $name is a [[$inst getMaster] getName], which has no threshold flavours."
    }
    lappend cells $inst
    lappend stems $stem
  }
  set built [lmap inst $cells {regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}}]
  set before [crag_clock_state]
  set lines [list [crag_clock_line built $built $before]]

  # Every combination, counted in base 3 over the cells
  set flavours {SL L R}
  set count [expr {int(pow(3, [llength $cells]))}]
  set best ""
  set tried 0
  set kept 0
  for {set code 0} {$code < $count} {incr code} {
    set choice {}
    set rest $code
    foreach inst $cells stem $stems {
      set flavour [lindex $flavours [expr {$rest % 3}]]
      set rest [expr {$rest / 3}]
      lappend choice $flavour
      set master [$db findMaster ${stem}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} { utl::error FLW 943 "Clock balance: no cell ${stem}_ASAP7_75t_$flavour." }
      if {[$inst getMaster] ne $master} { $inst swapMaster $master }
    }
    incr tried
    set state [crag_clock_state]
    if {[dict get $state slow latest] > [dict get $before slow latest] + 0.05} continue
    if {[dict get $state slow tap] > [dict get $before slow tap] + $::env(CRAG_ECO_CLOCK_TAP_RISE)} continue
    incr kept
    set score [expr {max([dict get $state slow spread], [dict get $state fast spread])}]
    set changes 0
    foreach flavour $choice original $built { if {$flavour ne $original} { incr changes } }
    if {$best eq "" || $score < [dict get $best score] - 0.05 || \
        (abs($score - [dict get $best score]) <= 0.05 && $changes < [dict get $best changes])} {
      set best [dict create score $score changes $changes choice $choice state $state]
    }
  }
  if {$best eq ""} { utl::error FLW 944 "Clock balance: no choice kept, not even the built one." }

  # The choice kept
  set swaps {}
  foreach inst $cells stem $stems flavour [dict get $best choice] original $built {
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_$flavour]
    if {$flavour ne $original} { lappend swaps "[$inst getName] ${stem}_ASAP7_75t_$original -> ${stem}_ASAP7_75t_$flavour" }
  }
  set after [crag_clock_state]
  foreach corner {slow fast} {
    if {abs([dict get $after $corner spread] - [dict get $best state $corner spread]) > 0.05} {
      utl::error FLW 945 "Clock balance: the kept choice times differently when set again ($corner)."
    }
  }
  lappend lines [crag_clock_line balanced [dict get $best choice] $after]
  lappend lines "CLOCK cells    [join $::env(CRAG_ECO_CLOCK_CELLS) { }]"
  lappend lines "CLOCK choices  $tried timed, $kept within the latest pin and the tap's rise of $::env(CRAG_ECO_CLOCK_TAP_RISE) ps"
  lappend lines "CLOCK swaps    [llength $swaps][expr {[llength $swaps] ? ": [join $swaps {, }]" : ""}]"
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  close $stream
  foreach line $lines { puts $line }
  utl::info FLW 946 [format "Clock balance: bank pins within %.1f ps at SS and %.1f ps at FF (built %.1f and %.1f), %d cells changed." \
    [dict get $after slow spread] [dict get $after fast spread] [dict get $before slow spread] [dict get $before fast spread] [llength $swaps]]
  return $swaps
}
