# --------------------------------------------------------------
# floorplan.tcl   Macro and pin placement helpers
# --------------------------------------------------------------

# Place a macro with its lower-left corner at (x, y) um, whatever
# the orientation, and fix it there
proc crag_place_macro {inst x y orient legal} {
  if {$orient ni $legal} {
    utl::error FLW 910 "[$inst getName]: orientation $orient is not allowed (only $legal)."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  set dx [expr {round($x * $dbu) - [$box xMin]}]
  set dy [expr {round($y * $dbu) - [$box yMin]}]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
  utl::info FLW 911 [format "%s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# Macro instances of one master, in the order of their names
proc crag_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Ports whose names match any of the patterns, in dictionary order
proc crag_ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
