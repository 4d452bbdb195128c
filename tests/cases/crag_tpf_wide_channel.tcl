# --------------------------------------------------------------
# crag_tpf_wide_channel.tcl   Top row with one 15 um channel
# --------------------------------------------------------------
# Builds a top outline from the bank abstract: eight banks in one
# row with 10 um channels, except 15 um between u_bank3 and u_bank4.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(CHECK_BANK_LEF)

set db     [ord::get_db]
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip crag_tpf]
set dbu    [$block getDbUnitsPerMicron]
set bank   [$db findMaster crag_bank]
set x      [expr {33 * $dbu}]
set y      [expr {4 * $dbu}]
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $bank u_bank$index]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set channel [expr {$index == 3 ? 15 : 10}]
  set x [expr {$x + [$bank getWidth] + $channel * $dbu}]
}
$block setDieArea [odb::new_Rect 0 0 [expr {$x + 3 * $dbu}] [expr {[$bank getHeight] + 8 * $dbu}]]
$block setCoreArea [$block getDieArea]
