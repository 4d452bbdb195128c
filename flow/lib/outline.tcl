# --------------------------------------------------------------
# outline.tcl   Cell count and outline from synthesis
# --------------------------------------------------------------
source flow/lib/cells.tcl

read_db $::env(CRAG_DB)
set block [ord::get_db_block]
set level $::env(CRAG_LEVEL)
set out   $::env(CRAG_OUT)

# ==============================================================
# Cell count
# ==============================================================
set counts [crag_count_cells $block]
crag_write_counts $counts $out/cells.txt

# ==============================================================
# Outline
# ==============================================================
# Sizes in um. The bank's cell area counts the scan flops that
# replace its plain flops after the floorplan.
source flow/crag_bank/settings.tcl
source flow/crag_tpf/settings.tcl
set core_inset   1.08
set row_height   0.27
set site_width   0.054

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

if {$level eq "crag_bank"} {
  # Bank core area A = (cells + macros) / utilization, core W x H,
  # die inset i on each side. The top's aspect a gives
  # a (H + 2 i + 2 margin) = top region + 8 (W + 2 i) + 7 channel, which
  # with W H = A is a H^2 + (2 a (margin + i) - top region - 16 i - 7 channel) H - 8 A = 0.
  set area  [expr {([dict get $counts scan_cell_area] + [dict get $counts macro_area]) / $utilization}]
  set b     [expr {2 * $aspect * ($margin + $core_inset) - $top_region - 16 * $core_inset - 7 * $channel}]
  set core_height [expr {(-$b + sqrt($b * $b + 32.0 * $aspect * $area)) / (2.0 * $aspect)}]
  set core_height [snap $core_height $row_height]
  set core_width  [snap [expr {$area / $core_height}] [expr {2 * $site_width}]]
  set die_width   [expr {$core_width + 2 * $core_inset}]
  set die_height  [expr {$core_height + 2 * $core_inset}]
  set die  [format "0 0 %.3f %.3f" $die_width $die_height]
  set core [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
    [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
  puts [format "Bank area %.0f um2 at %.0f%%: core %.3f x %.3f um, die %.3f x %.3f um" \
    $area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]
} else {
  # The bank outline is read back from its own run.
  set bank [crag_read_outline $::env(CRAG_BANK_OUTLINE)]
  lassign [dict get $bank die] - - bank_width bank_height
  set die_height [expr {$bank_height + 2 * $margin}]
  set die_width  [snap [expr {$aspect * $die_height}] [expr {2 * $site_width}]]
  set west       [expr {$die_width - $core_inset - 8 * $bank_width - 7 * $channel}]
  set die  [format "0 0 %.3f %.3f" $die_width $die_height]
  set core [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
    [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
  puts [format "Top die %.3f x %.3f um (%.2f:1), west region %.3f um, channels %.1f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $west $channel]
}

set handle [open $out/outline.args w]
puts $handle "CRAG_DIE_AREA='$die' CRAG_CORE_AREA='$core'"
close $handle
