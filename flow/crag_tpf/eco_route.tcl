# --------------------------------------------------------------
# eco_route.tcl   Top repair: the route of the repaired database
# --------------------------------------------------------------
# Routes the nets that eco.tcl took the wires off, in
# 5_6_eco_placed.odb, with the clock trunk held at its drawn width,
# then the route fix and V1 cut rounds, fill, and the result
# 5_6_eco_unchecked.odb for extraction and eco_check.tcl.
#
# The router can stop with DRT-1231 on a pin of a net that the repair
# left alone, whose access point the new cells or wires took (eco-12b:
# u_dispatch/lookup_valid[4]$_SDFF_PN0_/SI in the router's third
# pass; top-route-16b: g_landing[3]...addr_q[35]/SI in its second). A
# second detailed_route in the session that such an error stopped
# routed the whole top again (top-route-16: 15,627 violations after
# its first pass, 102 left after the fix rounds). So this session then
# adds the pins that its log names to 5_6_eco_access.txt and stops,
# and the flow starts a new session from 5_6_eco_placed.odb, in which
# the nets of every pin in that file lose their wires before the
# route, for at most CRAG_ECO_ACCESS_ROUNDS restarts (flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_placed.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CRAG_ROOT)/flow/crag_tpf/route_eco.tcl
source $::env(CRAG_ROOT)/flow/crag_tpf/cut_spacing.tcl

set block [ord::get_db_block]
source $::env(RESULTS_DIR)/5_6_eco_state.tcl

# The V1 cuts that eco.tcl blocked, released after the route
set cut_obstructions {}
set v1 [[$block getTech] findLayer V1]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $v1} continue
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $cut_boxes} {
    lappend cut_obstructions $obstruction
  }
}
if {[llength $cut_obstructions] != [llength $cut_boxes]} {
  utl::error FLW 912 "ECO route: [llength $cut_obstructions] of the [llength $cut_boxes] blocked V1 cuts found in 5_6_eco_placed.odb."
}

# ==============================================================
# Pins without access in earlier sessions
# ==============================================================
set access_file $::env(RESULTS_DIR)/5_6_eco_access.txt
set ::crag_access_pins {}
set restarts 0
if {[file exists $access_file]} {
  set stream [open $access_file r]
  while {[gets $stream line] >= 0} {
    incr restarts
    lappend ::crag_access_pins {*}[regexp -all -inline {\S+} $line]
  }
  close $stream
}
if {[llength $::crag_access_pins]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  foreach pin $::crag_access_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 997 "ECO route: DRT-1231 on $pin, which has no net here."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -resistance_aware
  utl::info FLW 913 "ECO route, restart $restarts: the nets of [join $::crag_access_pins {, }] are routed again."
}

# ==============================================================
# Clock trunk held
# ==============================================================
# The detailed router reads an existing wire at its layer's default
# width and ignores the wire's non-default rule, so it took the
# 0.16 um trunk for a 0.032 um wire and routed neighbours 0.032 um
# from its edge (LEF spacing 0.072 um). During the route each trunk
# net is a special net whose shapes are its drawn wire, at full
# width and never rerouted. The router deletes the ordinary wire of
# a special net, so that wire is detached meanwhile and attached
# again afterwards.
proc crag_wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc crag_hold_box {swire layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
}

proc crag_hold_trunk {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments at their drawn width, and vias
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
      } else {
        crag_hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches at the pins. Only the raw wire data gives their offsets
  # (opcode 14, then three operands).
  set data [crag_wire_data $wire]
  set offsets {}
  for {set index 0} {$index < [llength $data]} {incr index 2} {
    if {([lindex $data $index] & 31) == 14} {
      lappend offsets [lmap step {1 3 5 7} { lindex $data [expr {$index + $step}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set offsets [lassign $offsets offset]
      lassign $offset x1 y1 x2 y2
      crag_hold_box $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }

  # With its guides the router took a held net for one to route, and
  # stopped with DRT-0053. The route needs no guides of these nets.
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setSpecial
}

set trunk {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} continue
  dict set trunk [$net getName] [list $wire [crag_wire_data $wire]]
  crag_hold_trunk $net
  $wire detach
}
utl::info FLW 983 "ECO: [dict size $trunk] clock trunk nets held at their drawn width."

# ==============================================================
# Detailed route of the changed nets
# ==============================================================
# The router keeps the wires that exist and routes nets that have
# guides and no wires. On DRT-1231 the pins that this session's log
# names go to the access file, and the session stops for a new one.
proc crag_eco_route {block report} {
  if {![catch {detailed_route -output_drc $report \
                 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} { error $message }
  if {![info exists ::env(RUN_LOG_NAME_STEM)]} {
    utl::error FLW 914 "ECO route: DRT-1231, and no RUN_LOG_NAME_STEM to find this session's log."
  }
  set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
  set text [read $stream]
  close $stream
  set pins {}
  # The log names the pin as the database does, brackets escaped.
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[lsearch -exact $::crag_access_pins $pin] >= 0 || [lsearch -exact $pins $pin] >= 0} continue
    if {[$block findITerm $pin] eq "NULL"} {
      utl::error FLW 997 "ECO route: DRT-1231 on $pin, which has no net here."
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    utl::error FLW 915 "ECO route: DRT-1231 again on pins whose nets this session routed from scratch: $message"
  }
  if {$::restarts >= $::env(CRAG_ECO_ACCESS_ROUNDS)} {
    utl::error FLW 916 "ECO route: DRT-1231 on [join $pins {, }] after $::restarts restarts, the most that eco.mk allows."
  }
  set stream [open $::env(RESULTS_DIR)/5_6_eco_access.txt a]
  puts $stream [join $pins " "]
  close $stream
  set stream [open $::env(RESULTS_DIR)/5_6_eco_restart w]
  close $stream
  utl::error FLW 996 "ECO route: DRT-1231 on [join $pins {, }]; a new session routes their nets from 5_6_eco_placed.odb."
}

set drc_report $::env(REPORTS_DIR)/5_6_eco_drc.rpt
crag_eco_route $block $drc_report

# Nets that the router leaves with violations lose their wires and
# are routed again, with every other wire held, as in the route fix
# stage, for at most CRAG_ECO_FIX_ROUNDS rounds, the trunk still held.
lassign [crag_route_violations $drc_report] violations names kinds
set fixes {}
for {set round 1} {$violations > 0 && $round <= $::env(CRAG_ECO_FIX_ROUNDS)} {incr round} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 987 "ECO route fix: no net $name." }
    # A held trunk net keeps its drawn wire; its neighbour moves.
    if {[$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_6_eco_fix${round}_drc.rpt
  crag_eco_route $block $drc_report
  set before_fix $violations
  lassign [crag_route_violations $drc_report] violations names kinds
  lappend fixes "round $round: [llength $names] nets, $before_fix violations before, $violations after"
  utl::info FLW 989 "ECO route fix [lindex $fixes end]."
}

# Cuts that this stage's route placed too close are blocked in turn,
# and their nets routed again, for at most CRAG_ECO_CUT_ROUNDS rounds.
crag_cut_release $cut_obstructions
set cuts [crag_eco_cuts $block]
for {set round 1} {[llength $cuts] > 0 && $violations == 0 && $round <= $::env(CRAG_ECO_CUT_ROUNDS)} {incr round} {
  set drc_report $::env(REPORTS_DIR)/5_6_eco_cut${round}_drc.rpt
  lappend cut_nets {*}[crag_cut_repair $block $cuts [list crag_eco_route $block $drc_report]]
  lassign [crag_route_violations $drc_report] violations names kinds
  set cuts [crag_eco_cuts $block]
}

# Trunk released
dict for {name held} $trunk {
  lassign $held wire data
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL" || [crag_wire_data $wire] ne $data} {
    utl::error FLW 984 "ECO route: clock trunk net $name was routed again."
  }
  $wire attach $net
}

# The trunk's own cuts are seen only with its wires attached again.
set cuts [crag_cut_conflicts $block]
if {[llength $cuts] > 0} {
  write_db $::env(RESULTS_DIR)/5_6_eco_failed.odb
  utl::error FLW 948 "ECO: [llength $cuts] V1 cuts left within $::crag_cut_spacing nm of another V1: [join [lmap cut $cuts { crag_cut_describe $block $cut }] {; }]."
}

check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log
if {![design_is_routed -verbose]} {
  utl::error FLW 981 "ECO route: nets left unrouted."
}

# ==============================================================
# Fill cells and result
# ==============================================================
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set summary [open $::env(RESULTS_DIR)/5_6_eco_summary.txt w]
puts $summary [dict create nets $changed far_nets $far_changed marker_nets $marker_nets access_pins $::crag_access_pins cells $added resized $resized \
  cut_nets [lsort -unique $cut_nets] \
  violations $violations fixes $fixes minutes [expr {([clock seconds] - $start) / 60.0}]]
close $summary

if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_6_eco_failed.odb
  utl::error FLW 976 "ECO route: $violations violations left (see $drc_report); the database is kept as 5_6_eco_failed.odb."
}
write_db $::env(RESULTS_DIR)/5_6_eco_unchecked.odb
