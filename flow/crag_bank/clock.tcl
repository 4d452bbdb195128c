# --------------------------------------------------------------
# clock.tcl   Bank clock tree: root, gates, leaves
# --------------------------------------------------------------
source $::env(CRAG_ROOT)/flow/lib/clock_tree.tcl
source $::env(CRAG_ROOT)/flow/lib/sram_clock.tcl

# The platform estimates clock wires at 51 ohm/um; the tree is
# routed on M4 and M5, which are nearer 20.
set_wire_rc -clock -layer M5

# ==============================================================
# Cells and sizes
# ==============================================================
# Every register sits four cells below the clock pin: the root, a
# spine buffer, a clock gate or a branch buffer, and a leaf buffer.
# Free registers spread over the whole bank, and leaves of up to 80 um
# half perimeter left 10 clock pins at 68.6 ps at TT, against the
# 60 ps limit (bank-route-6), so a leaf spans at most 40 um. A leaf of
# 35 quota registers over 28 um still reached 62.8 ps at TT on its
# routed wire (bank-route-8), where most leaves of 40 read 36 to 52 ps,
# so a leaf drives at most 30.
set root_cell    BUFx16f_ASAP7_75t_SL
set spine_cell   BUFx16f_ASAP7_75t_SL
set branch_cell  BUFx12f_ASAP7_75t_SL
set gate_cell    ICGx8DC_ASAP7_75t_SL
set leaf_cell    BUFx12f_ASAP7_75t_SL
set leaf_size    30
set leaf_span    40
set branch_size  3
set spine_size   4
set gate_size    6

set block [ord::get_db_block]
set db    [ord::get_db]
set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set leaf_master   [$db findMaster $leaf_cell]
set branch_master [$db findMaster $branch_cell]
set root_master   [$db findMaster $root_cell]
set spine_master  [$db findMaster $spine_cell]

# Leaves of at most size sinks, each split in halves until it spans
# at most span um (half perimeter)
proc bank_leaves {net master size span prefix} {
  set sinks [crag_tree_sinks $net]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clusters {}
  set pending [crag_tree_clusters $sinks $size]
  while {[llength $pending]} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap item $cluster { lindex $item 1 }]
    set ys [lmap item $cluster { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $cluster] > 1 && $span > $limit} {
      set pending [concat [crag_tree_split $cluster 2] $pending]
    } else {
      lappend clusters $cluster
    }
  }
  set buffers {}
  set index 0
  foreach cluster $clusters {
    lassign [crag_tree_centre $cluster] x y
    set leaf_net [crag_tree_net ${prefix}_$index]
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend buffers [crag_tree_buffer $master ${prefix}_buf_$index $x $y $net $leaf_net]
    incr index
  }
  return $buffers
}

# ==============================================================
# Clock gates and their leaves
# ==============================================================
crag_detach_sram_clocks
crag_tree_check_sinks $clk_net
# A gate with more leaves than gate_size is split into copies with
# the same enables, so that no gate drives a long net.
set gates {}
foreach gate [crag_tree_gates $clk_net] {
  crag_tree_resize $gate $gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  crag_tree_check_sinks $gated
  set label [string map {/ _ [ _ ] _ . _ \\ {}} [$gate getName]]
  set leaves [bank_leaves $gated $leaf_master $leaf_size $leaf_span clk_leaf_$label]
  set copies [crag_tree_clone_gate $gate $gate_size]
  lappend gates {*}$copies
  utl::info FLW 942 "Clock gate [$gate getName]: [llength $leaves] leaves, [llength $copies] copies."
}

# ==============================================================
# Free registers and SRAMs
# ==============================================================
set free_net [crag_tree_net clk_free]
foreach item [crag_tree_sinks $clk_net] {
  set iterm [lindex $item 0]
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} continue
  $iterm disconnect
  $iterm connect $free_net
}
set free_leaves [bank_leaves $free_net $leaf_master $leaf_size $leaf_span clk_leaf_free]

# Each SRAM clock pin gets a leaf of its own beside it, at the
# registers' depth. Its 25 fF pin on a register leaf broke the slew
# limit there.
foreach entry $::crag_sram_clocks {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set label [string map {/ _ [ _ ] _ . _ \\ {}} $inst_name]
  set sram_net [crag_tree_net clk_sram_$label]
  $iterm connect $sram_net
  lappend free_leaves [crag_tree_buffer $leaf_master clk_leaf_sram_$label $x $y $free_net $sram_net]
}
set branches [crag_tree_group $free_net $free_leaves $branch_master $branch_size clk_branch]

# ==============================================================
# Spine and root
# ==============================================================
# Spine buffers at the centres of the gates and branches that they
# drive keep the root's wire short. The root stands at the centre of
# the spines, so that their wires are about equal.
set spines [crag_tree_group $free_net [concat $gates $branches] $spine_master $spine_size clk_spine]
lassign [$clk_port getFirstPinLocation] found pin_x pin_y
set root_net [crag_tree_net clk_root]
foreach item [crag_tree_sinks $free_net] {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root_net
}
odb::dbNet_destroy $free_net
lassign [crag_tree_centre [crag_tree_sinks $root_net]] root_x root_y
crag_tree_buffer $root_master clk_root_buffer $root_x $root_y $clk_net $root_net
utl::info FLW 943 "Clock tree: [llength $gates] gates, [llength $free_leaves] free leaves, [llength $branches] branches, [llength $spines] spines."

# The tree is complete and the SRAMs are on it, so the stage's call
# of the tree builder only reports that.
unset ::crag_sram_clocks
rename clock_tree_synthesis crag_tree_builder
proc clock_tree_synthesis {args} {
  utl::info FLW 944 "Clock tree built by clock.tcl; the tree builder is not run."
}
