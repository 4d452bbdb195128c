# --------------------------------------------------------------
# pin_spread.tcl   Spread of the partitions' clock pins
# --------------------------------------------------------------
# One corner a session, so that no arrival mixes two corners.
foreach name {CHECK_CORNER CHECK_LIBS CHECK_DB CHECK_SDC CHECK_SPEF CHECK_PIN_SPREAD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK partition_pin_spread   FAIL  $name is not set"
    exit 1
  }
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# ==============================================================
# Clock pins of the hardened partitions
# ==============================================================
set corner $::env(CHECK_CORNER)
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || [string match *INF* $late]} {
    puts "CHECK partition_pin_spread   FAIL  no clock arrival at [$inst getName]/clk ($corner)"
    exit 1
  }
  puts [format "PIN %-10s %-3s %.1f ps late" [$inst getName] $corner $late]
  lappend arrivals [list [$inst getName] $late]
}
if {[llength $arrivals] < 2} {
  puts "CHECK partition_pin_spread   FAIL  [llength $arrivals] partition clock pins, no spread to judge"
  exit 1
}

set order [lsort -real -index 1 $arrivals]
lassign [lindex $order 0] first_name first
lassign [lindex $order end] last_name last
set spread [expr {$last - $first}]
set limit $::env(CHECK_PIN_SPREAD)
puts [format "FIGURE partition_pin_spread_%s_ps %.1f" $corner $spread]
puts [format "CHECK partition_pin_spread   %s  %s: %.1f ps from %s/clk (%.1f ps) to %s/clk (%.1f ps), limit %s ps" \
  [expr {$spread <= $limit ? "pass" : "FAIL"}] $corner $spread $first_name $first $last_name $last $limit]
exit [expr {$spread <= $limit ? 0 : 1}]
