# --------------------------------------------------------------
# slvt_share.tcl   Share of SLVT cells
# --------------------------------------------------------------
source [file join [file dirname [info script]] cell_census.tcl]

set totals [census $block {{inst master} {string match *_ASAP7_75t_SL $master}}]

set share [expr {100.0 * [dict get $totals picked] / [dict get $totals cells]}]
puts [format "FIGURE slvt_cells %d" [dict get $totals picked]]
puts [format "FIGURE logic_cells %d" [dict get $totals cells]]
puts [format "FIGURE slvt_pct %.2f" $share]
verdict slvt_share [expr {$share <= 35.0}] [format "%.2f%% of %d cells, limit 35%%" $share [dict get $totals cells]]
exit [expr {$failures ? 1 : 0}]
