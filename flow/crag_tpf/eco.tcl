# --------------------------------------------------------------
# eco.tcl   Top repair on extracted wires after routing
# --------------------------------------------------------------
# The routed wires extract slower than global route's estimate. This
# round repairs the residue on the extracted wires of the routed top
# (after the route fix stage) with only new and resized cells free to
# move, and routes again only the nets it changed, and the nets at
# the layout markers that eco.mk lists.
#
# This session repairs, legalizes and takes the wires off the nets to
# route again, and writes 5_6_eco_placed.odb with 5_6_eco_state.tcl;
# eco_route.tcl routes that database in sessions of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_fix.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CRAG_ROOT)/flow/crag_tpf/route_eco.tcl

set ::crag_eco_spef $::env(RESULTS_DIR)/5_6_eco_routed.spef
source $::env(CRAG_ROOT)/flow/crag_tpf/eco_timing.tcl

set block [ord::get_db_block]
set start [clock seconds]

set before [crag_eco_figures]
puts [crag_eco_line routed $before]
set figures [open $::env(RESULTS_DIR)/5_6_eco_before.txt w]
puts $figures $before
close $figures

# ==============================================================
# Bank clock pins
# ==============================================================
# The routed tree is balanced again on this extraction by threshold
# flavours of its quarter and half buffers (clock_balance.tcl), ahead
# of the repairs, which then time the clock that sign-off sees.
source $::env(CRAG_ROOT)/flow/crag_tpf/clock_balance.tcl
set clock_swaps [crag_clock_balance $block $::env(REPORTS_DIR)/5_6_eco_clock.rpt]
puts [crag_eco_line balanced [crag_eco_figures]]

# ==============================================================
# Net snapshot
# ==============================================================
# A net is routed again when a pin joins or leaves it, or when the
# cell of one of its pins is moved, flipped or resized. The kit's
# threshold flavours of a cell share one layout, so a swap between
# them keeps its wires and needs only a new GDS.
proc crag_footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc crag_net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key [$inst getName]/[[$iterm getMTerm] getName]/[crag_footprint $inst]/[$inst getLocation]/[$inst getOrient]
  }
  return [lsort $key]
}

remove_fillers

set net_keys [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_keys [$net getName] [crag_net_key $net]
}
set footprints [dict create]
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [crag_footprint $inst]
}

# ==============================================================
# Flights to the far banks
# ==============================================================
# The buses to and from u_bank4 to u_bank7 carry the worst setup
# paths. Every net of their repeater chains, from the bank pin back
# to the driving register or forward to the loads, is held during
# the first hold round, so that hold buffers go on the branches to
# the near banks and on the top's own paths.
proc crag_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc crag_chain_nets {net inward} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![crag_is_repeater $inst]} continue
      if {$inward && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {!$inward && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
      }
    }
  }
  return $nets
}

set far_nets {}
foreach index $::env(CRAG_ECO_FAR_BANKS) {
  foreach iterm [[$block findInst u_bank$index] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend far_nets {*}[crag_chain_nets $net [$iterm isInputSignal]]
  }
}
set far_nets [lsort -unique $far_nets]
set far_names [dict create]
foreach net $far_nets { dict set far_names [$net getName] 1 }
utl::info FLW 972 "ECO: [llength $far_nets] nets on the flights to banks $::env(CRAG_ECO_FAR_BANKS)."

# ==============================================================
# Repair
# ==============================================================
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ==============================================================
# Bank outputs over their load
# ==============================================================
# The bank's outputs are budgeted for a top repeater within about
# 15 um of the pin (4 fF). In top-route-12, 437 of the 560 bank
# outputs drove more than 6 fF, and the read data of banks 6 and 7
# up to 38 fF: u_bank6/cfg_rdata[4] then took 297 ps from the clock
# pin with a 113 ps transition, against 245 ps at 3 fF. Each bank
# output that misses setup by the margin below and whose nearest load
# lies farther than the reach gets a buffer at the pin. The long net,
# which keeps its name and loads, loses its extracted wire when its
# driver changes, so until it is routed again this session times it
# with its extracted wire capacitance as a lumped load.
proc crag_net_wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 3 $name
  set text [sta::redirect_string_end]
  set cap 0.0
  if {[regexp {Wire capacitance:\s+(\S+)} $text -> field]} {
    foreach value [split $field -] { set cap [expr {max($cap, $value)}] }
  }
  return $cap
}

proc crag_bank_output_buffers {block} {
  set master [[ord::get_db] findMaster $::env(CRAG_ECO_BANK_OUTPUT_BUFFER)]
  if {$master eq "NULL"} { utl::error FLW 994 "ECO: no cell $::env(CRAG_ECO_BANK_OUTPUT_BUFFER)." }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CRAG_ECO_BANK_OUTPUT_REACH) * $dbu}]
  set buffered {}
  foreach index {0 1 2 3 4 5 6 7} {
    set bank [$block findInst u_bank$index]
    foreach iterm [$bank getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin_name u_bank$index/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $pin_name] slack_max]
      if {$slack >= $::env(CRAG_ECO_BANK_OUTPUT_SLACK)} continue
      lassign [$iterm getAvgXY] found px py
      set nearest ""
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest eq "" || $nearest <= $reach} continue

      set wire_cap [crag_net_wire_cap [$net getName]]
      set label [string map {[ _ ] {} / _} $pin_name]
      set short [odb::dbNet_create $block "${label}_eco"]
      set buffer [odb::dbInst_create $block $master "eco_out_$label"]
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm A] connect $short
      [$buffer findITerm Y] connect $net
      # Just above the bank's north edge, where its pins are; the
      # legalizer moves it onto a row of the band
      set edge [[$bank getBBox] yMax]
      $buffer setLocation [expr {round($px - [$master getWidth] / 2)}] $edge
      $buffer setPlacementStatus PLACED
      set_load $wire_cap [get_nets [$net getName]]
      lappend buffered [format "%s (%.1f ps, %.1f fF, %.1f um)" $pin_name $slack $wire_cap [expr {$nearest / double($dbu)}]]
    }
  }
  return $buffered
}

set bank_buffers [crag_bank_output_buffers $block]
utl::info FLW 995 "ECO: [llength $bank_buffers] bank outputs buffered at the pin[expr {[llength $bank_buffers] ? ": [join $bank_buffers {, }]" : ""}]."
puts [crag_eco_line bank_out [crag_eco_figures]]

# Slew and setup are repaired by sizing alone. A resized cell keeps
# its nets and their extracted wires, so this session times it
# correctly. A new repeater splits a net whose extracted wire then
# no longer fits: on top-route-8, repair_design put a BUFx2 in the
# middle of the flight to u_bank7/cfg_wdata[3], which read well here
# and extracted at 386 ps of slew once routed.
#
# Setup first, in a bounded number of iterations
repair_timing -setup -setup_margin $::env(CRAG_ECO_SETUP_MARGIN) \
  -repair_tns $::env(CRAG_ECO_SETUP_TNS_PERCENT) -max_iterations $::env(CRAG_ECO_SETUP_ITERATIONS) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
puts [crag_eco_line setup [crag_eco_figures]]

# Slew by sizing up the driver of each net over the limit, one step
# a round, within the driver's threshold flavour
proc crag_slew_drivers {block} {
  set report $::env(RESULTS_DIR)/5_6_eco_slew.txt
  report_check_types -max_slew -violators > $report
  set stream [open $report r]
  set drivers [dict create]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  close $stream
  return [dict values $drivers]
}

proc crag_upsize {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { return 0 }
  set cell [lindex [get_lib_cells */$name] 0]
  set area [get_property $cell area]
  set choice ""
  foreach equivalent [sta::find_equiv_cells $cell] {
    set candidate [get_name $equivalent]
    if {![string match *_$flavour $candidate]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} { set barred 1 }
    }
    if {$barred} continue
    set candidate_area [get_property $equivalent area]
    if {$candidate_area > $area && ($choice eq "" || $candidate_area < $choice_area)} {
      set choice $candidate
      set choice_area $candidate_area
    }
  }
  if {$choice eq ""} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster $choice]
  return 1
}

# A driver at the largest size of its flavour goes to the SLVT cell of
# the same size and layout, the strongest drive the kit has for it. In
# eco-12a the RVT BUFx16f driving 243 um of wire into wire15288 was
# left at 322.6 ps of slew that way.
proc crag_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster]} { return 0 }
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

for {set round 1} {$round <= $::env(CRAG_ECO_SLEW_ROUNDS)} {incr round} {
  set sized 0
  foreach inst [crag_slew_drivers $block] {
    if {[crag_upsize $inst]} {
      incr sized
    } else {
      incr sized [crag_faster $inst]
    }
  }
  utl::info FLW 979 "ECO slew round $round: $sized drivers sized up."
  if {$sized == 0} break
}

# A buffer or inverter that still misses the slew limit at its
# largest size and flavour gets a twin: the same cell on the same
# input, placed among the half of the loads on the far side, which it
# then drives. In top-route-13 one BUFx24_ASAP7_75t_SL drove 90 inputs
# over 31 fF of wire (u_regs/net8936), and 11 of them stood at up to
# 325.6 ps at FF.
proc crag_twin {block inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
  set source [[lindex $inputs 0] getNet]
  set net [[lindex $outputs 0] getNet]
  if {$source eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return "" }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 4} { return "" }

  # Halves along the loads' longer extent; the twin takes the half
  # away from the driver
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set box [$inst getBBox]
  set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set far [expr {$driver_at < [lindex $high 0 $axis] ? $high : $low}]

  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType SIGNAL
  [$twin findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
  [$twin findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  return "[$net getName] ([llength $far] of [llength $loads] loads)"
}

set twins {}
foreach inst [crag_slew_drivers $block] {
  set twin [crag_twin $block $inst]
  if {$twin ne ""} { lappend twins $twin }
}
utl::info FLW 959 "ECO slew: [llength $twins] drivers twinned[expr {[llength $twins] ? ": [join $twins {, }]" : ""}]."
puts [crag_eco_line slew [crag_eco_figures]]

# Hold at both corners, the fast one binding
foreach net $far_nets { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin $::env(CRAG_ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(CRAG_ECO_HOLD_BUFFER_PERCENT) -verbose
foreach net $far_nets { $net setDoNotTouch 0 }
puts [crag_eco_line hold [crag_eco_figures]]

# What the held flights keep from being repaired gets a second
# round on them, still without giving up setup slack.
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(CRAG_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(CRAG_ECO_HOLD_BUFFER_PERCENT) -verbose
  puts [crag_eco_line flights [crag_eco_figures]]
}

# ==============================================================
# Legalization
# ==============================================================
# Unchanged cells are locked, so that only new and resized ones
# move, and placed again afterwards.
# New and resized cells keep a site clear on each side: abutting a
# flop, a new hold buffer took the access points of its scan input and
# the router stopped there (DRT-1231 in top-route-16).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $footprints $name] || [dict get $footprints $name] ne [crag_footprint $inst]} {
    lappend moving $name
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set padded [get_cells -quiet $moving]
if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
detailed_placement
if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
utl::info FLW 929 "ECO: [llength $padded] of [llength $moving] new and resized cells kept a site from their neighbours."
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ==============================================================
# Changed nets
# ==============================================================
set changed 0
set far_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $net_keys $name] && [dict get $net_keys $name] eq [crag_net_key $net]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 982 "ECO: clock trunk net $name changed; the stage keeps the trunk as routed."
  }
  incr changed
  if {[dict exists $far_names $name]} { incr far_changed }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]} {
    incr added
  } elseif {[dict get $footprints $name] ne [crag_footprint $inst]} {
    incr resized
  }
}
utl::info FLW 973 "ECO: $changed nets changed or new ($far_changed on the far flights), $added cells added, $resized resized."

# ==============================================================
# Nets beside new and resized cells
# ==============================================================
# A new or resized cell can take the access point of a neighbour's
# pin, whose old via then no longer fits, and the router stops with
# DRT-1231 on a net that the ECO left alone (eco-12b, and the clean
# run of e5f9d72 on an SE pin beside a hold buffer). A second
# detailed_route in the same session routed the whole top again. So
# every net on a cell in the same row within CRAG_ECO_NEIGHBOUR_GAP
# of a new or resized cell loses its wires before the route.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(CRAG_ECO_NEIGHBOUR_GAP) * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name] || [dict get $footprints $name] ne [crag_footprint $inst]} {
    lappend moved [$inst getBBox]
  }
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set near 0
  foreach other $moved {
    if {[$box yMin] < [$other yMax] && [$box yMax] > [$other yMin] &&
        [$box xMin] <= [$other xMax] + $gap && [$box xMax] >= [$other xMin] - $gap} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr neighbour_nets
  }
}
incr changed $neighbour_nets
utl::info FLW 969 "ECO: $neighbour_nets nets beside new or resized cells routed again."

# ==============================================================
# Nets at layout markers
# ==============================================================
# Sign-off's layout check reads rules that the detailed router does
# not model, such as V1.S.2 between two V1 cuts whose M2 end caps
# meet corner to corner. eco.mk lists such markers (x and y in um)
# from the sign-off run of the database that this stage reads; the
# signal and clock nets with a shape within CRAG_ECO_MARKER_REACH of
# a marker lose their wires and are routed again with the changed
# nets. A marker that meets no net, or only the clock trunk, stops
# the stage: the list then belongs to another database.
proc crag_marker_nets {block x y reach} {
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round(($x - $reach) * $dbu)}]
  set y1 [expr {round(($y - $reach) * $dbu)}]
  set x2 [expr {round(($x + $reach) * $dbu)}]
  set y2 [expr {round(($y + $reach) * $dbu)}]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set hit 1
          break
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

set marker_nets 0
set markers [expr {[info exists ::env(CRAG_ECO_MARKERS)] ? $::env(CRAG_ECO_MARKERS) : ""}]
foreach {x y} $markers {
  set nets [crag_marker_nets $block $x $y $::env(CRAG_ECO_MARKER_REACH)]
  set names {}
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    lappend names [$net getName]
    odb::dbWire_destroy [$net getWire]
    incr marker_nets
  }
  if {[llength $names] == 0} {
    utl::error FLW 985 "ECO: no net to route again at the marker ($x, $y) um."
  }
  utl::info FLW 986 "ECO: marker at ($x, $y) um, routed again: [join $names {, }]."
}
incr changed $marker_nets

# ==============================================================
# V1 corner spacing
# ==============================================================
# The detailed router does not model V1.S.2: two V1 cuts with M2 end
# caps at least 23 nm apart corner to corner. It can leave a cut at a
# pin access point that close to a V1 that the cell draws, and puts
# it back when the net alone is routed again. Each such cut of the
# routed top is blocked for this stage's route, and its net is
# routed with the changed ones. The trunk is held as routed, so a
# trunk cut stops the stage.
source $::env(CRAG_ROOT)/flow/crag_tpf/cut_spacing.tcl
lassign [crag_cut_block $block [crag_eco_cuts $block]] cut_obstructions cut_nets
incr changed [llength $cut_nets]

if {$changed > $::env(CRAG_ECO_MAX_NETS)} {
  utl::error FLW 974 "ECO: $changed nets changed, more than the $::env(CRAG_ECO_MAX_NETS) of a residue; the routed database needs another pass of the flow, not an ECO."
}

global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ==============================================================
# Database for the route
# ==============================================================
# The route runs in sessions of its own (eco_route.tcl), each from
# this database. The state file carries what this session counted and
# the V1 cuts that stay blocked during the route.
set state [open $::env(RESULTS_DIR)/5_6_eco_state.tcl w]
puts $state "# Written by eco.tcl for eco_route.tcl"
foreach name {start changed far_changed marker_nets added resized cut_nets} {
  puts $state [list set $name [set $name]]
}
puts $state [list set cut_boxes [lmap obstruction $cut_obstructions {
  set box [$obstruction getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
close $state
write_db $::env(RESULTS_DIR)/5_6_eco_placed.odb
