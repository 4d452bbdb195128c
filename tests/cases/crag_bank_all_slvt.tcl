# --------------------------------------------------------------
# crag_bank_all_slvt.tcl   Bank with every LVT cell made SLVT
# --------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> base]} continue
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "case: $swapped cells swapped to SLVT"
