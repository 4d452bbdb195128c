# --------------------------------------------------------------
# crag_bank_hold_heavy.tcl   Bank with hold buffers over 10%
# --------------------------------------------------------------
# Adds unconnected buffers under the hold repair's names until
# they hold 12% of the cell area.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu    [$block getDbUnitsPerMicron]
set each   [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set count [expr {int(ceil(0.12 * $area / (0.88 * $each)))}]
for {set index 1} {$index <= $count} {incr index} {
  odb::dbInst_create $block $buffer hold$index
}
puts "case: $count hold buffers added"
