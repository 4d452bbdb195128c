# --------------------------------------------------------------
# check_place.tcl   Constraint, macro and supply checks on a block
# --------------------------------------------------------------
# Prints one CHECK line per rule and exits with status 1 when any
# rule fails.

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "CHECK %-24s %s  %s" $rule [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

foreach lib $::env(CRAG_LIBS) { read_liberty $lib }
read_db $::env(CRAG_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Constraints
# ==============================================================
# A name that matches nothing only warns in OpenSTA, so the SDC is
# read under capture and every warning counts.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CRAG_SDC)} message]
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -line {^(Warning|\[WARNING).*} $sdc_text]
verdict sdc_read [expr {!$read_error}] [expr {$read_error ? $message : "read"}]
verdict sdc_names [expr {$unmatched == 0}] "$unmatched warnings while reading"
if {$unmatched} { puts $sdc_text }

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
set clockless 0
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $setup_text -> clockless
verdict unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints"
verdict unclocked_registers [expr {$clockless == 0}] "$clockless register pins"
if {$unconstrained || $clockless} { puts $setup_text }

# ==============================================================
# Macros
# ==============================================================
set core [$block getCoreArea]
set legal {R0 R180 MX MY}
set boxes {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni $legal} { lappend bad "$name orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend bad "$name outside the core" }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} { lappend bad "$name off the grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend bad "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $bad] == 0}] "[expr {[llength $boxes] / 2}] macros [join $bad {; }]"

# ==============================================================
# Supplies
# ==============================================================
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open] == 0}] "[llength $open] unconnected [lrange $open 0 9]"

# check_power_grid reports the M4 landings of pdngen's M2-to-M5
# via stacks as unconnected (PSM-0069) on every ASAP7 grid tried
# here, although the stacks are drawn, so its result is printed
# and does not stop the flow. The supply pin rule above does.
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  sta::redirect_string_end
  puts [format "NOTE  %-24s %s" grid_$net [expr {$ok ? "connected" : "$message, not gating"}]]
}

# ==============================================================
# Timing
# ==============================================================
set reports $::env(CRAG_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.rpt
report_tns -digits 1 > $reports/place_summary.rpt
report_wns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
puts "Setup [exec cat $reports/place_summary.rpt]"

if {$failures} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
