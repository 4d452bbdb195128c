# --------------------------------------------------------------
# long_wires.tcl   x12 or larger buffers on the long top wires
# --------------------------------------------------------------
# The flights between the top's region and the far banks run up to
# about 930 um, and repair strings them with buffers sized for the
# slew limit alone: in top-route-11 the path from
# u_dispatch/train_prev[10] to u_bank7 passed BUFx6f, BUFx5 and BUFx3
# cells of 100 to 146 ps each into 34 to 39 fF of wire, and took
# 925 ps from its register's clock to the bank pin. With every buffer
# whose net spans 40 um or more swapped to BUFx12f (SLVT) on the same
# routed wires and sign-off's SS extraction, the bank flights' worst
# slack went from -136.7 to -21.9 ps; x10 left -53.7 ps, x16f -37.7 ps
# (its input loads the wire before it more). The architecture plans
# x12 or larger repeaters on the long runs.
#
# Only buffers on signal nets are swapped, and only upwards: clock
# tree cells, hold buffers (whose delay is their purpose), don't-touch
# cells and buffers already at x12f, x16f or x24 stay as they are.

proc crag_long_wire_buffers {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set span   [expr {$::env(CRAG_LONG_WIRE_SPAN) * $dbu}]
  set target [[ord::get_db] findMaster $::env(CRAG_LONG_WIRE_BUFFER)]
  if {$target eq "NULL"} {
    utl::error FLW 970 "No cell $::env(CRAG_LONG_WIRE_BUFFER) for the long wires."
  }
  set strong {BUFx12f_* BUFx16f_* BUFx24_*}
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match BUF* $name]} continue
    set inst_name [$inst getName]
    if {[$inst isDoNotTouch] || [string match clk* $inst_name] || [regexp {(^|/)hold[0-9]+$} $inst_name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $span} continue
    set is_strong 0
    foreach pattern $strong {
      if {[string match $pattern $name]} { set is_strong 1 }
    }
    if {$is_strong} {
      incr kept
      continue
    }
    replace_cell $inst_name [$target getName]
    incr swapped
  }
  utl::info FLW 971 "Long wires: $swapped buffers swapped to [$target getName], $kept already x12f or larger."
  return $swapped
}
