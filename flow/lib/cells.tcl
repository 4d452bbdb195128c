# --------------------------------------------------------------
# cells.tcl   Cell counts and outline records
# --------------------------------------------------------------

# Count instances by kind; areas in um2
proc crag_count_cells {block} {
  set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 \
    slvt 0 macros 0 cell_area 0.0 scan_cell_area 0.0 macro_area 0.0]
  set scan_extra 0.0
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    switch -glob $name {
      BUF*   { dict incr counts buffers }
      HB*    { dict incr counts buffers }
      INV*   { dict incr counts inverters }
      TIE*   { dict incr counts ties }
      ICG*   { dict incr counts clock_gates }
      DFF* -
      SDF*   { dict incr counts flops }
    }
    # A plain flop grows into its scan twin after the floorplan
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} {
        set scan_extra [expr {$scan_extra + ([$twin getWidth] * [$twin getHeight] / 1e6) - $area}]
      }
    }
  }
  dict set counts scan_cell_area [expr {[dict get $counts cell_area] + $scan_extra}]
  return $counts
}

proc crag_write_counts {counts path} {
  set cells   [dict get $counts cells]
  set buffers [dict get $counts buffers]
  set lines [list \
    [format "%-28s %10d" "cells" $cells] \
    [format "%-28s %10d" "cells without buffers" [expr {$cells - $buffers}]] \
    [format "%-28s %10d" "buffers" $buffers] \
    [format "%-28s %10d" "inverters" [dict get $counts inverters]] \
    [format "%-28s %10d" "ties" [dict get $counts ties]] \
    [format "%-28s %10d" "flops" [dict get $counts flops]] \
    [format "%-28s %10d" "clock gates" [dict get $counts clock_gates]] \
    [format "%-28s %10d" "macros" [dict get $counts macros]] \
    [format "%-28s %9.1f%%" "SLVT share" [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}]] \
    [format "%-28s %10.1f" "cell area um2" [dict get $counts cell_area]] \
    [format "%-28s %10.1f" "cell area with scan um2" [dict get $counts scan_cell_area]] \
    [format "%-28s %10.1f" "macro area um2" [dict get $counts macro_area]]]
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# die and core boxes from an outline.args file
proc crag_read_outline {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regexp {CRAG_DIE_AREA='([^']*)'} $text -> die
  regexp {CRAG_CORE_AREA='([^']*)'} $text -> core
  return [dict create die $die core $core]
}
