# --------------------------------------------------------------
# clock.tcl   Top H-tree to the banks and its return copy
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/floorplan.tcl
source $::env(CRAG_SETTINGS)

set block [ord::get_db_block]

# The placement estimate gives every clock wire one RC. The H-tree's
# 0.16 um M6 wires carry most of the tree's delay, so their values
# as extracted are used. The kit's extraction rules hold one width for
# each layer, so a 0.16 um wire is extracted with the resistance of a
# minimum-width one, about 12 ohm/um, and with 0.11 fF/um, less than
# half the capacitance of a minimum-width wire at minimum spacing (run
# top-route-5). At 2.4 ohm/um, the wide wire's real resistance, the
# routed H-tree read 44 to 75 ps later than this estimate.
set_wire_rc -clock -resistance 1.2e-2 -capacitance 0.11

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ==============================================================
# Geometry
# ==============================================================
# Bank clock pins in row order, and the channel centres between
# neighbouring banks
set banks [crag_macros_of $bank_master]
set bank_pins {}
foreach bank $banks {
  lappend bank_pins [$bank findITerm clk]
}

set channels {}
for {set k 0} {$k < [llength $banks] - 1} {incr k} {
  set east_edge [[[lindex $banks $k] getBBox] xMax]
  set west_edge [[[lindex $banks [expr {$k + 1}]] getBBox] xMin]
  lappend channels [um [expr {($east_edge + $west_edge) / 2}]]
}

# The tree's horizontal wires run on M6 over the banks, where M6 is
# free but for the via stacks from the banks' M5 straps to the M8
# straps. A stack's M6 pad is 1.6 um tall and stands every 5.4 um,
# so a trunk at a stack row jogs round each one. The trunk runs in
# the middle of the highest gap between stack rows instead, which
# keeps the drops to the bank pins short.
set bank_box  [[lindex $banks 0] getBBox]
set bank_top  [um [$bank_box yMax]]
set m6 [[ord::get_db_tech] findLayer M6]
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      if {[$box xMax] < [$bank_box xMin] || [$box xMin] > [$bank_box xMax]} continue
      if {[$box yMax] < [$bank_box yMin] || [$box yMin] > [$bank_box yMax]} continue
      lappend pads [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
}
set tree_y ""
set gap_top $bank_top
foreach pad [lsort -real -decreasing -index 1 $pads] {
  lassign $pad pad_bottom pad_top
  if {$gap_top - $pad_top >= 2.0} {
    set tree_y [expr {($gap_top + $pad_top) / 2.0}]
    break
  }
  set gap_top [expr {min($gap_top, $pad_bottom)}]
}
if {$tree_y eq ""} {
  utl::error FLW 931 "No gap between the supply stacks over the banks for the clock trunk."
}
utl::info FLW 932 [format "Clock trunk at y = %.2f um" $tree_y]

set clk_port  [$block findBTerm clk]
lassign [$clk_port getFirstPinLocation] found pin_x pin_y
# The root buffer stands at the east edge of the top's region, so
# that the wide trunk starts clear of the region, where M6 is
# derated (route.tcl). A 0.16 um trunk that started beside the pin
# stopped the global router there with a negative edge usage
# (GRT-0228). Driven by the slice's clock buffer (ports.sdc), the
# 47 um port net costs about 5 ps at SS.
set root_x    [expr {[um [[[lindex $banks 0] getBBox] xMin]] - $bank_halo - 3.0}]
set root_y    [um $pin_y]

# ==============================================================
# Buffers
# ==============================================================
# SLVT buffers: the tree is sixteen cells, and at SS the SLVT x16 is
# about a sixth faster than the LVT one at the same load.
set tree_buffer BUFx16f_ASAP7_75t_SL
set master [[ord::get_db] findMaster $tree_buffer]

proc tree_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x * $dbu) - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The port net keeps only the root buffer; every other sink moves
# to the tap of the return copy or to the H-tree leaves.
set clk_net   [$clk_port getNet]
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[lsearch -exact $bank_pins $iterm] < 0} { lappend top_sinks $iterm }
}
foreach iterm $bank_pins { $iterm disconnect }
foreach iterm $top_sinks { $iterm disconnect }

# ==============================================================
# Trunk
# ==============================================================
# Root beside the west pin, the trunk buffer in channel 1 and the
# first branch point in channel 3, the middle of the bank row. Every
# stage of the tree spans about 125 um of wire, so that each long
# leg carries a repeater at its middle: the 250 to 330 um legs of
# run top-route-8 each took 43 to 68 ps of extracted wire delay at
# SS and reached their buffers with slews of 150 to 220 ps at FF,
# and left the bank pins about 55 ps after their budget. A repeater
# halves a leg's wire delay to about a quarter each for one more
# buffer of about 25 ps, and the next buffer switches faster.
set trunk_net   [tree_net clk_trunk]
set trunk2_net  [tree_net clk_trunk_mid]
set feed_net    [tree_net clk_feed]
set feed2_net   [tree_net clk_feed_mid]
set branch_net  [tree_net clk_branch]
set tree_insts {}
lappend tree_insts [tree_buffer $master clk_root_buffer $root_x $root_y $clk_net $trunk_net]
lappend tree_insts [tree_buffer $master clk_trunk_repeater [lindex $channels 0] [expr {$tree_y - 2.16}] \
  $trunk_net $trunk2_net]
lappend tree_insts [tree_buffer $master clk_trunk_buffer [lindex $channels 1] $tree_y $trunk2_net $feed_net]
lappend tree_insts [tree_buffer $master clk_feed_repeater [lindex $channels 2] [expr {$tree_y - 1.08}] \
  $feed_net $feed2_net]
lappend tree_insts [tree_buffer $master clk_branch_buffer [lindex $channels 3] $tree_y $feed2_net $branch_net]

# ==============================================================
# Branches to the banks
# ==============================================================
# From the branch point a repeater in channel 2 or 4 leads to each
# half, halves in channels 1 and 5, quarters in channels 0, 2, 4
# and 6, each quarter driving the two banks on either side of it.
set ndr_nets [list $trunk_net $trunk2_net $feed_net $feed2_net $branch_net]
foreach half {0 1} {
  set leg_net  [tree_net clk_branch_mid_$half]
  set half_net [tree_net clk_half_$half]
  lappend ndr_nets $leg_net $half_net
  set leg_y [expr {$half == 0 ? $tree_y - 2.16 : $tree_y - 1.08}]
  lappend tree_insts [tree_buffer $master clk_branch_repeater_$half [lindex $channels [expr {2 + 2 * $half}]] \
    $leg_y $branch_net $leg_net]
  lappend tree_insts [tree_buffer $master clk_half_buffer_$half [lindex $channels [expr {4 * $half + 1}]] \
    [expr {$tree_y - 1.08}] $leg_net $half_net]
  foreach side {0 1} {
    set quarter [expr {2 * $half + $side}]
    set quarter_net [tree_net clk_quarter_$quarter]
    lappend tree_insts [tree_buffer $master clk_quarter_buffer_$quarter [lindex $channels [expr {2 * $quarter}]] \
      $tree_y $half_net $quarter_net]
    foreach bank {0 1} {
      [lindex $bank_pins [expr {2 * $quarter + $bank}]] connect $quarter_net
    }
  }
}

# ==============================================================
# Return copy to the top's own registers
# ==============================================================
# The top's registers are three cells below their tap and the
# banks' registers five below their pin, so the tap is fed from the
# west half's net, one level below the branch point, through a
# return buffer in channel 0 beside quarter buffer 0, where that net
# ends. A repeater at the east edge of the top's region takes it on
# to the tap, which stands at the centre of the top's branches. Wire
# and gate delay then track the banks at both corners, and the path
# to the half buffer is common with banks 0 to 3. In top-route-8 the
# return buffer stood in channel 1 and its 330 um wire to the tap
# took 68 ps at SS.
set return_net  [tree_net clk_return]
set return2_net [tree_net clk_return_mid]
set tap_net     [tree_net clk_top]
lappend tree_insts [tree_buffer $master clk_return_buffer [lindex $channels 0] [expr {$tree_y - 3.24}] \
  [$block findNet clk_half_0] $return_net]
lappend tree_insts [tree_buffer $master clk_return_repeater $root_x [expr {$tree_y - 1.08}] \
  $return_net $return2_net]
lappend tree_insts [tree_buffer $master clk_tap_buffer [lindex $channels 0] [expr {$tree_y - 1.08}] \
  $return2_net $tap_net]
foreach iterm $top_sinks { $iterm connect $tap_net }

# Trunk, leg and branch wires
lappend ndr_nets $return_net $return2_net

# ==============================================================
# Wide trunk
# ==============================================================
# M6 and M7 take only the widths of their width table (0.032, 0.16,
# 0.288 um), so the four-times-wide trunk of the plan is drawn at
# 0.16 um, the nearest legal width above it.
create_ndr -name clock_trunk -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.16 M7 0.16 M8 0.04 M9 0.04 Pad 0.04} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.064 M7 0.064 M8 0.04 M9 0.04 Pad 0.04}
foreach net $ndr_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ==============================================================
# Tree below the tap
# ==============================================================
# The top's registers sit three cells below the tap: a branch
# buffer, a clock gate or a leaf buffer, and the register. Each
# clock gate drives its own registers, at most 44 of them.
source $::env(CRAG_ROOT)/flow/lib/clock_tree.tcl
set db [ord::get_db]
set leaf_master   [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_cell     ICGx8DC_ASAP7_75t_SL
set leaf_size     30
set branch_size   12
set gate_size     24
set gate_span     30

# The gates drive 16 to 80 registers. One with more than 24 is split
# into copies with the same enables, so that the gate delay stays
# within a few ps: at SS an ICGx8DC takes 23 ps into 12 fF and 47 ps
# into the 56 fF of 80 registers. With copies of up to 44 registers
# (top-route-11) the landing buffers' gates of banks 4 and 5 clocked
# their registers at 601 to 602 ps at SS, the latest of the domain,
# against the limit of 595 ps, and the leaves of 40 registers came up
# to 603 ps; gates of 24 and leaves of 30 take about 15 ps less. The
# issue queue's gates reach 44 registers spread over up to 69 um,
# which left 28 clock pins at up to 67 ps at TT against 60 ps
# (top-route-6), so a copy also spans at most 30 um.
crag_tree_check_sinks $tap_net
set gates {}
foreach gate [crag_tree_gates $tap_net] {
  crag_tree_resize $gate $gate_cell
  crag_tree_check_sinks [[$gate findITerm GCLK] getNet]
  lappend gates {*}[crag_tree_clone_gate $gate $gate_size $gate_span]
}
set free_net [crag_tree_net clk_top_free]
foreach item [crag_tree_sinks $tap_net] {
  set iterm [lindex $item 0]
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} continue
  $iterm disconnect
  $iterm connect $free_net
}
set leaves [crag_tree_leaves $free_net $leaf_master $leaf_size clk_top_leaf]
foreach item [crag_tree_sinks $free_net] {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $tap_net
}
odb::dbNet_destroy $free_net
set branches [crag_tree_group $tap_net [concat $gates $leaves] $branch_master $branch_size clk_top_branch]

# Two taps, each at the centre of its half of the branches. With one
# tap at the centre of all 21 branches of the 162 um tall region, its
# 94 fF net reached the branch inputs from 467 to 506 ps at SS
# (top-route-11, sign-off's extraction): the south branches, up to
# 80 um from the tap, were the latest, and their registers sat up to
# 75 ps after the top's mean. The return repeater's net, on the wide
# trunk rule, feeds both taps.
set tap [$block findInst clk_tap_buffer]
set tap_items {}
foreach branch $branches {
  lassign [$branch getLocation] x y
  lappend tap_items [list $branch $x $y]
}
set tap_halves [crag_tree_split $tap_items 2]
set south_net [tree_net clk_top_south]
set south_tap [tree_buffer $master clk_tap_buffer_south [lindex $channels 0] [expr {$tree_y - 1.08}] \
  $return2_net $south_net]
lappend tree_insts $south_tap
foreach item [lindex $tap_halves 0] {
  set iterm [[lindex $item 0] findITerm A]
  $iterm disconnect
  $iterm connect $south_net
}
crag_tree_centre_driver $tap Y
crag_tree_centre_driver $south_tap Y
utl::info FLW 930 "Clock tree: [llength $tree_insts] H-tree buffers, [llength $gates] gates, [llength $leaves] leaves and [llength $branches] branches below two taps."

# The tree is complete, so the stage's call of the tree builder only
# reports that.
rename clock_tree_synthesis crag_tree_builder
proc clock_tree_synthesis {args} {
  utl::info FLW 944 "Clock tree built by clock.tcl; the tree builder is not run."
}
