# --------------------------------------------------------------
# hold_buffers.tcl   Hold-buffer area as a share of cell area
# --------------------------------------------------------------
source [file join [file dirname [info script]] cell_census.tcl]

# Hold repair (repair_timing) names the buffers it inserts hold1,
# hold2 and so on.
set totals [census $block {{inst master} {regexp {(^|/)hold\d+$} $inst}}]

set share [expr {100.0 * [dict get $totals picked_area] / [dict get $totals area]}]
puts [format "FIGURE hold_buffer_count %d" [dict get $totals picked]]
puts [format "FIGURE hold_buffer_area_um2 %.2f" [dict get $totals picked_area]]
puts [format "FIGURE cell_area_um2 %.2f" [dict get $totals area]]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]

# Before the clock tree no hold repair has run, so a low share
# would prove nothing.
verdict clock_tree [expr {[dict get $totals clock_cells] > 0}] \
  "[dict get $totals clock_cells] clock tree buffers"
verdict hold_buffer_area [expr {$share < 10.0}] [format "%.2f%% of %.1f um2, limit under 10%%" $share [dict get $totals area]]
exit [expr {$failures ? 1 : 0}]
