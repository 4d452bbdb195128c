# --------------------------------------------------------------
# route_fix.tcl   Top: nets with router violations routed again
# --------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(CRAG_ROOT)/flow/crag_tpf/route_eco.tcl

set block [ord::get_db_block]
lassign [crag_route_violations $::env(REPORTS_DIR)/5_route_drc.rpt] count names kinds
if {$count == 0} {
  utl::info FLW 990 "Route fix: no violation to repair."
  orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
  exit
}

# The wires of every net in a violation are removed and routed again,
# with all other wires held
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 991 "Route fix: no net $name." }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_fix_drc.rpt -droute_end_iter 6 -verbose 1

lassign [crag_route_violations $::env(REPORTS_DIR)/5_5_fix_drc.rpt] left left_names left_kinds
utl::info FLW 992 "Route fix: [llength $names] nets routed again, $count violations before, $left after."
if {$left > 0} {
  utl::warn FLW 993 "Route fix: $left violations left on [join $left_names {, }]."
}
orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
