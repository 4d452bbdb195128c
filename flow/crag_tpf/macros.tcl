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

# Each bank's pins sit on its own M5 tracks, so its origin is taken
# down to a whole M5 pitch to put them on the top's tracks as well.
# The channels then differ from their width by less than a pitch.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_pitch [expr {[lindex [$m5_grid getGridPatternX 0] 2] / double($dbu)}]
set x $west
foreach inst $banks {
  set on_track [expr {floor($x / $m5_pitch + 1e-9) * $m5_pitch}]
  crag_place_macro $inst $on_track $margin $bank_orient $legal_orient
  set x [expr {$x + $bank_width + $channel}]
}

# ==============================================================
# Top region
# ==============================================================
# Every cell of the netlist is kept in the west region, beside the
# clock root, where the return copy of the H-tree reaches the top's
# registers. The region is inclusive, so the repeaters and buffers
# that repair and the tree add later join no group and may sit in
# the channels and bands. Soft blockages were tried first and were
# dropped, because the global placer counts them as full and could
# not spread the repeaters that it adds along the bank wires.
set block  [ord::get_db_block]
set row_west [[[lindex $banks 0] getBBox] xMin]
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr {$row_west - round($bank_halo * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region top_logic]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  $group addInst $inst
  incr members
}
utl::info FLW 921 [format "Top region: %d cells west of %.3f um" $members \
  [expr {($row_west - round($bank_halo * $dbu)) / double($dbu)}]]
