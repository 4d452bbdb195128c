# --------------------------------------------------------------
# pins.tcl   Top pins on the north and west edges
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/floorplan.tcl
source $::env(CRAG_SETTINGS)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set west   [expr {$core_east - $bank_count * $bank_width - ($bank_count - 1) * $channel}]

# ==============================================================
# Clock root
# ==============================================================
# place_pin takes the centre as given, so the pin is set half its
# length in from the edge, on the M6 track nearest the middle.
set clock_layer [[ord::get_db_tech] findLayer [dict get $pin_layers west]]
lassign [[$block findTrackGrid $clock_layer] getGridPatternY 0] origin count step
set track [expr {round(($height / 2.0 * $dbu - $origin) / $step)}]
set clock_y [expr {($origin + $track * $step) / double($dbu)}]
place_pin -pin_name clk -layer [dict get $pin_layers west] \
  -location [list 0.1 $clock_y] -pin_size {0.2 0.032}

# ==============================================================
# North edge
# ==============================================================
# The slice's pipeline pins sit above the top's own region, where
# the tenant map, dispatch and issue queue are placed.
set north [crag_ports_matching [dict get $pin_groups north]]
set_io_pin_constraint -pin_names $north -region [format "top:1.0-%.3f" [expr {$west - 1.0}]]

# ==============================================================
# West edge
# ==============================================================
set west_pins {}
foreach name [crag_ports_matching [dict get $pin_groups west]] {
  if {$name ne "clk"} { lappend west_pins $name }
}
set_io_pin_constraint -pin_names $west_pins -region "left:*"
puts "Pins: [llength $north] north, [expr {[llength $west_pins] + 1}] west"
