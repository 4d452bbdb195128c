# --------------------------------------------------------------
# sram_clock.tcl   SRAM clock pins onto the register tree
# --------------------------------------------------------------

# Clock pins of the SRAMs, with their nets
proc crag_detach_sram_clocks {} {
  set ::crag_sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "clk" || [$iterm getNet] eq "NULL"} { continue }
      lappend ::crag_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "SRAM clock pins detached: [llength $::crag_sram_clocks]"
}

# A net is on the free clock when buffers and inverters alone lie
# between it and the clock port, with no clock gate.
proc crag_on_free_clock {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

# Each pin gets a buffer of its own beside it, a twin of the nearest
# clock buffer that drives registers on the free clock and fed from
# the same net. The SRAM is then clocked with the registers around
# it, never through a clock gate, and its 25 fF pin does not load a
# register leaf (two on one leaf broke the clock slew limit).
proc crag_attach_sram_clocks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} { continue }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
    set net [$out getNet]
    if {[$net getSigType] ne "CLOCK"} { continue }
    set registers 0
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] getName] ne [$inst getName]} { incr registers }
    }
    if {$registers == 0 || ![crag_on_free_clock $net]} { continue }
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 930 "No register leaf of the clock tree found."
  }

  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::crag_sram_clocks {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }

    set label [string map {[ _ ] _ . _ / _ \\ {}} $inst_name]
    set twin [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$label"]
    set net  [odb::dbNet_create $block "clk_sram_$label"]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    [$twin findITerm Y] connect $net
    $iterm connect $net
    $twin setLocation [expr {round($x - [[$best getMaster] getWidth] / 2)}] [expr {round($y)}]
    $twin setPlacementStatus PLACED
    puts [format "SRAM clock %s/%s on %s, twin of %s, which stands %.1f um away" $inst_name $pin_name \
      [$twin getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
