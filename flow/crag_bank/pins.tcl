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
# clk and rst_n stand at the middle of the edge, 1 um apart.
set offset -0.5
foreach name [crag_ports_matching [dict get $pin_groups middle]] {
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {$middle + $offset}] $top] -pin_size {0.024 0.2}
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
