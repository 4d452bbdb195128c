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
set gap     $gap_width
set channel [expr {($spare - $gap) / 2.0}]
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

# ==============================================================
# History row select
# ==============================================================
# The read data of both history SRAMs meets in one row select, and
# their pins face away from each other. Left to itself the placer
# puts that logic between them, and its nets then cross an SRAM,
# where M2 and M4 are blocked. The first gates behind the history
# read pins are fenced into a strip of the band above the two
# SRAMs and their channels. The placer keeps all other cells out
# of a fence, so the strip is only as large as it needs to be.
set histories [crag_macros_of [dict get $macro_roles history]]
set strip_x0 [expr {[[[lindex $histories 0] getBBox] xMin] - round($channel / 2 * $dbu)}]
set strip_x1 [expr {[[[lindex $histories end] getBBox] xMax] + round($channel / 2 * $dbu)}]
set strip_y0 0
foreach inst $histories {
  set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax] + round($macro_halo * $dbu))}]
}
set strip_y1 [expr {$strip_y0 + round($select_strip * $dbu)}]

set region [odb::dbRegion_create $block history_select]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_x0 $strip_y0 $strip_x1 $strip_y1
set group [odb::dbGroup_create $region history_select]
set fenced 0
foreach inst [crag_macros_of [dict get $macro_roles history]] {
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
      $group addInst $cell
      incr fenced
    }
  }
}
puts [format "History row select: %d cells fenced in %.1f x %.1f um" $fenced \
  [expr {($strip_x1 - $strip_x0) / double($dbu)}] $select_strip]
