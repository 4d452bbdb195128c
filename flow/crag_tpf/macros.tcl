# --------------------------------------------------------------
# macros.tcl   Top bank row
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/floorplan.tcl
source $::env(CRAG_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]

# ==============================================================
# Bank row
# ==============================================================
# u_bank0 to u_bank7 west to east, all in one orientation, the
# last one flush with the core's east edge, equal channels, and the
# top's own region at the west end.
set banks [crag_macros_of $bank_master]
if {[llength $banks] != $bank_count} {
  utl::error FLW 920 "Found [llength $banks] banks, expected $bank_count."
}
set master     [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set west [expr {$core_east - $bank_count * $bank_width - ($bank_count - 1) * $channel}]
puts [format "Top region %.3f um, bank %.3f um wide, channels %.1f um" $west $bank_width $channel]

set x $west
foreach inst $banks {
  crag_place_macro $inst $x $margin $bank_orient $legal_orient
  set x [expr {$x + $bank_width + $channel}]
}
