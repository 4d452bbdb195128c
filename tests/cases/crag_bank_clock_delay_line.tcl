# --------------------------------------------------------------
# crag_bank_clock_delay_line.tcl   Bank clock behind 60 buffers
# --------------------------------------------------------------
# Sixty buffers in series at the clock port, placed on the port,
# add well over the 595 ps insertion limit at SS.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port   [$block findBTerm clk]
set root   [$port getNet]
set sinks  [$root getITerms]
lassign [$port getFirstPinLocation] found x y

set net $root
for {set index 0} {$index < 60} {incr index} {
  set stage [odb::dbInst_create $block $buffer delay_line$index]
  $stage setLocation $x [expr {max($y - 2000, 0)}]
  $stage setPlacementStatus PLACED
  set next [odb::dbNet_create $block delay_line_net$index]
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $next
  set net $next
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
puts "case: clock behind 60 buffers"
