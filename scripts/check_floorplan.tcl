# --------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets on a placed level
# --------------------------------------------------------------
# Reads CRAG_LEVEL, CRAG_DB, CRAG_SETTINGS and CRAG_FLOW_SETTINGS,
# and exits with status 1 when a rule fails.

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "FLOORPLAN %-18s %s  %s" $rule [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

set level    $::env(CRAG_LEVEL)
set settings $::env(CRAG_SETTINGS)
source $settings
read_db $::env(CRAG_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die  [$block getDieArea]
set core [$block getCoreArea]

# FinFET SRAMs and blocks may be mirrored or turned by 180 degrees,
# never turned by 90.
set finfet_orient {R0 R180 MX MY}

# ==============================================================
# Routing layers
# ==============================================================
set handle [open $::env(CRAG_FLOW_SETTINGS)]
set flow_settings [read $handle]
close $handle
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $flow_settings -> flow_top
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $flow_settings -> flow_min
verdict routing_layers [expr {$flow_top eq $top_layer && $flow_min eq $min_layer}] \
  "flow routes $flow_min to $flow_top, target $min_layer to $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above $top_layer [lrange $high 0 4]"

if {$level eq "crag_bank"} {
  set supply_layer $supply_pin_layer
} else {
  set supply_layer [lindex $supply_layers end]
}
set supply_ok 1
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { set supply_ok 0; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} { set supply_ok 0 }
    }
  }
}
verdict supply_pins $supply_ok "VDD and VSS pins on $supply_layer"

# ==============================================================
# Macros
# ==============================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set macros [lsort -dictionary -index 0 $macros]

set wrong {}
foreach pair $macros {
  set inst [lindex $pair 1]
  if {[$inst getOrient] ni $finfet_orient} { lappend wrong "[lindex $pair 0] [$inst getOrient]" }
}
if {$level eq "crag_bank"} {
  dict for {role orient} $macro_orient {
    if {$orient ni $finfet_orient} { lappend wrong "setting $role $orient" }
  }
} elseif {$bank_orient ni $finfet_orient} {
  lappend wrong "setting banks $bank_orient"
}
verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $macros] macros [join $wrong {; }]"

if {$level eq "crag_bank"} {
  # Roles by master and name, columns west to east, each macro on
  # its own edge
  set role_inst {}
  foreach {prefix master} $macro_roles {
    set index 0
    foreach pair $macros {
      if {[[[lindex $pair 1] getMaster] getName] eq $master} {
        dict set role_inst $prefix$index [lindex $pair 1]
        incr index
      }
    }
  }
  set problems {}
  set previous_x -1
  set row_pitch [expr {round(2.16 * $dbu)}]
  foreach column $macro_columns {
    set south_y [$core yMin]
    set north_y [$core yMax]
    set column_x {}
    foreach {edge role} $column {
      if {![dict exists $role_inst $role]} { lappend problems "$role missing"; continue }
      set inst [dict get $role_inst $role]
      set box [$inst getBBox]
      if {[$inst getOrient] ne [dict get $macro_orient $role]} {
        lappend problems "$role is [$inst getOrient], set [dict get $macro_orient $role]"
      }
      if {$edge eq "south"} {
        if {[$box yMin] != $south_y} { lappend problems "$role not stacked from the south edge" }
        set south_y [$box yMax]
      } else {
        set drop [expr {$north_y - [$box yMax]}]
        if {$drop < 0 || $drop >= $row_pitch} { lappend problems "$role not hung from the north edge" }
        set north_y [$box yMin]
      }
      if {$column_x eq ""} { set column_x [$box xMin] }
      if {[$box xMin] != $column_x || [$box xMin] <= $previous_x} { lappend problems "$role out of column order" }
    }
    if {$south_y > $north_y} { lappend problems "column of [lindex $column 1] overlaps" }
    set previous_x $column_x
  }
  verdict macro_arrangement [expr {[llength $problems] == 0}] [join $problems {; }]
} else {
  # One row west to east in name order, one orientation, channels
  set problems {}
  set previous {}
  foreach pair $macros {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [lindex $previous 0]}]]
      if {$gap < 0 || $gap > $channel_max} { lappend problems [format "%s channel %.2f um" [lindex $pair 0] $gap] }
      if {[$box yMin] != [lindex $previous 1]} { lappend problems "[lindex $pair 0] off the row" }
      if {[$inst getOrient] ne [lindex $previous 2]} { lappend problems "[lindex $pair 0] orientation differs" }
    }
    set previous [list [$box xMax] [$box yMin] [$inst getOrient]]
  }
  verdict bank_row [expr {[llength $macros] == $bank_count && [llength $problems] == 0}] \
    "[llength $macros] banks [join $problems {; }]"
}

# ==============================================================
# Keep-outs and utilization
# ==============================================================
set halo [expr {$level eq "crag_bank" ? $macro_halo : $bank_halo}]
set margin [expr {round($halo * $dbu) - 1}]
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  foreach pair $macros {
    set macro_box [[lindex $pair 1] getBBox]
    if {[$box xMin] < [$macro_box xMax] + $margin && [$box xMax] > [$macro_box xMin] - $margin &&
        [$box yMin] < [$macro_box yMax] + $margin && [$box yMax] > [$macro_box yMin] - $margin} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] [format "%d cells within %.1f um of a macro" $intruders $halo]

set macro_area 0.0
foreach pair $macros {
  set box [[lindex $pair 1] getBBox]
  set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "crag_bank"} {
  verdict utilization [expr {$placed >= $utilization - 0.02 && $placed <= $placed_utilization}] \
    [format "%.1f%% placed, from %.0f%%, at most %.0f%%" [expr {100 * $placed}] \
      [expr {100 * $utilization}] [expr {100 * $placed_utilization}]]
} else {
  set ratio [expr {[um [expr {[$die xMax] - [$die xMin]}]] / [um [expr {[$die yMax] - [$die yMin]}]]}]
  verdict outline [expr {abs($ratio - $aspect) < 0.05}] [format "%.3f x %.3f um, %.2f:1" \
    [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]] $ratio]
}

# ==============================================================
# Pins
# ==============================================================
proc side_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $bterm $die]
  set group ""
  foreach {key patterns} $pin_groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} { set group $key }
    }
  }
  if {$group eq ""} { lappend misplaced "$name in no group"; continue }
  set want [expr {$level eq "crag_bank" ? $pin_side : $group}]
  if {$side ne $want} { lappend misplaced "$name on $side" }
  set x [[$bterm getBBox] xCenter]
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } else {
    dict set spans $group [list $x $x]
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

if {$level eq "crag_bank"} {
  # Groups in order west to east, clk and rst_n at the middle
  set order_ok 1
  set previous -1
  foreach {group patterns} $pin_groups {
    lassign [dict get $spans $group] low high
    if {$low <= $previous} { set order_ok 0 }
    set previous $high
  }
  lassign [dict get $spans middle] low high
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set centred [expr {abs($low - $middle) < 2 * $dbu && abs($high - $middle) < 2 * $dbu}]
  verdict pin_order [expr {$order_ok && $centred}] "groups [dict keys $pin_groups] west to east, clock at the middle"
} else {
  set clock [$block findBTerm clk]
  set y [[$clock getBBox] yCenter]
  set centred [expr {abs($y - ([$die yMin] + [$die yMax]) / 2) < 2 * $dbu}]
  verdict clock_root $centred [format "clk at %.1f um on the west edge" [um $y]]
}

# ==============================================================
# Scan chains
# ==============================================================
# Each chain is traced from scan_in[k] through SI and QN to
# scan_out[k], through buffers and the gate at the scan output.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match AND2* $master])} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
    }
  }
  return 0
}

set scan_total 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_total }
  if {[regexp {^DFF} $master]} {
    set excluded 0
    foreach pattern $scan_excluded { if {[string match $pattern [$inst getName]]} { set excluded 1 } }
    if {!$excluded} { lappend plain [$inst getName] }
  }
}
verdict scan_coverage [expr {[llength $plain] == 0}] "$scan_total scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

set seen {}
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { set chain_ok 0; lappend lengths none; continue }
  set net [$bterm getNet]
  set length 0
  set broken 0
  while {1} {
    set flops [scan_loads $net]
    if {[llength $flops] == 0} break
    if {[llength $flops] > 1} { set broken 1; break }
    set inst [lindex $flops 0]
    if {[dict exists $seen [$inst getName]]} { set broken 1; break }
    foreach pattern $scan_excluded { if {[string match $pattern [$inst getName]]} { set broken 1 } }
    dict set seen [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { set broken 1; break }
  }
  if {$broken || $length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} { set chain_ok 0 }
  lappend lengths $length
}
set covered [dict size $seen]
verdict scan_chains [expr {$chain_ok && $covered == $scan_total}] \
  "$scan_chains chains of [join $lengths {, }] flops, $covered of $scan_total scan flops"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures rules"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
