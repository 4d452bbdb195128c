# --------------------------------------------------------------
# partitions.tcl   Partition utilization and channel widths
# --------------------------------------------------------------
if {$::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "CHECK %-22s %s  %s" $rule [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

proc um {block value} { return [expr {$value / double([$block getDbUnitsPerMicron])}] }

# ==============================================================
# Utilization
# ==============================================================
# Cells and macros over the core, fillers left out. The outline
# is sized for 53%; repair may take back up to two points.
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[string match crag_* [[$inst getMaster] getName]]} { lappend partitions $inst }
}

set levels [dict create]
if {[llength $partitions] == 0} {
  dict set levels [$block getName] $block
} elseif {[info exists ::env(CHECK_BLOCKS)]} {
  foreach {master path} $::env(CHECK_BLOCKS) {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    dict set levels $master [[$database getChip] getBlock]
  }
}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  if {![dict exists $levels $master]} {
    verdict utilization_$master 0 "no database for $master in CHECK_BLOCKS"
    dict set levels $master ""
  }
}
dict for {name level} $levels {
  if {$level eq ""} continue
  set percent [utilization $level]
  puts [format "FIGURE utilization_%s_pct %.2f" $name $percent]
  verdict utilization_$name [expr {$percent >= 51.0}] [format "%.2f%%, sized for 53%%, at least 51%%" $percent]
}

# ==============================================================
# Channels
# ==============================================================
# Partitions stand in one row, west to east; a channel is the gap
# between neighbours, and the row must not overlap.
if {[llength $partitions]} {
  set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  set widths {}
  set problems {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row $index-1 1] getBBox]
    set east [[lindex $row $index 1] getBBox]
    set width [um $block [expr {[$east xMin] - [$west xMax]}]]
    lappend widths $width
    set name "[[lindex $row $index-1 1] getName] to [[lindex $row $index 1] getName]"
    puts [format "channel %-20s %7.3f um" $name $width]
    if {$width < 0 || $width > 12.0} { lappend problems [format "%s %.3f um" $name $width] }
    if {[$east yMax] <= [$west yMin] || [$east yMin] >= [$west yMax]} { lappend problems "$name not side by side" }
  }
  if {[llength $widths]} {
    puts [format "FIGURE channel_width_max_um %.3f" [tcl::mathfunc::max {*}$widths]]
    puts [format "FIGURE channel_width_min_um %.3f" [tcl::mathfunc::min {*}$widths]]
  }
  verdict channel_width [expr {[llength $widths] && [llength $problems] == 0}] \
    "[llength $widths] channels, at most 12 um [join $problems {; }]"
}

exit [expr {$failures ? 1 : 0}]
