# --------------------------------------------------------------
# macros.tcl   Bank SRAM placement and keep-outs
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/floorplan.tcl
source $::env(CRAG_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# ==============================================================
# Roles
# ==============================================================
set role_inst {}
foreach {prefix master} $macro_roles {
  set index 0
  foreach inst [crag_macros_of $master] {
    dict set role_inst $prefix$index $inst
    incr index
  }
}

# ==============================================================
# Columns
# ==============================================================
# Columns stand on the south edge. The width that the macros leave
# goes to the two logic channels and the middle gap.
set column_width {}
set used 0.0
foreach column $macro_columns {
  set inst [dict get $role_inst [lindex $column 0]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lappend column_width $width
  set used [expr {$used + $width}]
}
set spare   [expr {$core_x1 - $core_x0 - $used}]
set channel [expr {$spare * $channel_share}]
set gap     [expr {$spare * $gap_share}]
set spacing [list $channel $gap $channel]
puts [format "Bank columns: channels %.2f um, middle gap %.2f um" $channel $gap]

set x $core_x0
foreach column $macro_columns width $column_width space [concat $spacing 0] {
  set y $core_y0
  foreach role $column {
    set inst [dict get $role_inst $role]
    crag_place_macro $inst $x $y [dict get $macro_orient $role] $legal_orient
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set x [expr {$x + $width + $space}]
}
