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
# A south macro stands on the edge or on the one below it; a north
# macro hangs from the edge.
set core_y1 [expr {[$core yMax] / double($dbu)}]
set column_width {}
set used 0.0
foreach column $macro_columns {
  set inst [dict get $role_inst [lindex $column 1]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lappend column_width $width
  set used [expr {$used + $width}]
}
set middle  [expr {$core_x1 - $core_x0 - $used - 2 * $pin_channel}]
set spacing [list $pin_channel $middle $pin_channel]
puts [format "Bank columns: pin channels %.2f um, middle %.2f um" $pin_channel $middle]

# A north macro drops to the next multiple of the row height and the
# M4 pitch above the core's south edge, so its pins line up with the
# tracks as the south macros' pins do.
set pin_pitch 2.16

set x $core_x0
foreach column $macro_columns width $column_width space [concat $spacing 0] {
  set south_y $core_y0
  set north_y $core_y1
  foreach {edge role} $column {
    set inst [dict get $role_inst $role]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$edge eq "south"} {
      crag_place_macro $inst $x $south_y [dict get $macro_orient $role] $legal_orient
      set south_y [expr {$south_y + $height}]
    } else {
      set north_y [expr {$core_y0 + floor(($north_y - $height - $core_y0) / $pin_pitch) * $pin_pitch}]
      crag_place_macro $inst $x $north_y [dict get $macro_orient $role] $legal_orient
    }
  }
  set x [expr {$x + $width + $space}]
}
