# --------------------------------------------------------------
# pins.tcl   Bank pin groups on the north edge
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/floorplan.tcl
source $::env(CRAG_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set top   [expr {[$die yMax] / double($dbu)}]
set middle [expr {$width / 2.0}]

# ==============================================================
# Clock and reset
# ==============================================================
# clk and rst_n stand near the middle of the edge, 1 um apart, in
# the gap east of the M5 strap pair nearest the middle: the straps
# stand 1.5 um from the core's west edge and every 5.4 um after it,
# and a pin on a strap has no access. The location is the pin's
# centre, half a pin inside the edge, since a pin that reaches past
# the die has no access either.
set core_x0    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_x    [expr {$core_x0 + 1.5 + 5.4 * floor(($middle - $core_x0 - 1.5) / 5.4)}]
# place_pin does not snap to the tracks, and an off-track pin of
# minimum width has no access either, so each x is taken to the
# nearest track of the pin layer.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set offset     1.0
set pin_height 0.084
foreach name [crag_ports_matching [dict get $pin_groups middle]] {
  set wanted [expr {round(($strap_x + $offset) * $dbu)}]
  set x [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $wanted) < abs($x - $wanted)} { set x $track }
  }
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {$x / double($dbu)}] [expr {$top - $pin_height / 2.0}]] \
    -pin_size [list 0.024 $pin_height]
  set offset [expr {$offset + 1.0}]
}

# ==============================================================
# Interface groups
# ==============================================================
# The groups west of the middle share the west half, those east of
# it the east half, each in proportion to its pin count.
set halves {west {} east {}}
set side west
foreach {group patterns} $pin_groups {
  if {$group eq "middle"} {
    set side east
    continue
  }
  dict lappend halves $side $group [crag_ports_matching $patterns]
}

set edge_margin 1.0
set spans [dict create \
  west [list $edge_margin [expr {$middle - 1.5}]] \
  east [list [expr {$middle + 1.5}] [expr {$width - $edge_margin}]]]
foreach side {west east} {
  lassign [dict get $spans $side] start end
  set total 0
  foreach {group names} [dict get $halves $side] { incr total [llength $names] }
  foreach {group names} [dict get $halves $side] {
    set stop [expr {$start + ($end - $start) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $stop]
    puts [format "Pins %-8s %3d on top:%.1f-%.1f" $group [llength $names] $start $stop]
    set start $stop
  }
}
