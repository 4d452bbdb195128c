# --------------------------------------------------------------
# route.tcl   Top global route hook: M6 capacity over the banks
# --------------------------------------------------------------

# The global router halves M6 over a block whose M5 is a full
# obstruction, as the bank abstract's is, although every M6 track
# there is free but for the supply stacks. The long top wires cross
# the banks on M6 alone, so M6 is raised back to its tracks, and
# lowered again to the usual 25% derate over the west region, where
# most of the top's own M6 wires start, and over the strip above the
# banks. The detailed router then works from the real tracks.
set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set_global_routing_layer_adjustment M6 -0.8

# 1.8 x 0.42 leaves 0.75 of the tracks in the west region
set first_bank [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first_bank [expr {min($first_bank, [[$inst getBBox] xMin])}]
  }
}
set_global_routing_region_adjustment \
  [list [um [$core xMin]] [um [$core yMin]] [um $first_bank] [um [$core yMax]]] \
  -layer M6 -adjustment 0.58

# The strip above the row of banks, where every bank pin sits, is not
# halved, so the raise gave it about 1.4 times its real M6 tracks.
# Global route then laid the bank buses along the strip (125,470 um
# of M6 guides against about 75,000 um of usable track, run
# top-route-5), and the detailed router moved the excess onto M4 and
# M2 in 3 to 4 um pieces, which extracted at 2 to 3.5 times the
# estimate. 0.67 brings the strip back to about 0.6 of its tracks, the
# share that the supply stacks' pads leave free. In a trial of global
# route alone on top-route-5, the strip's M6 guides fell to 59,989 um
# and the buses moved over the banks, with no overflow. The region
# starts one gcell below the banks' edge, so the pins' row is in it.
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set_global_routing_region_adjustment \
  [list [um $first_bank] [expr {[um $bank_top] - 0.3}] [um [$die xMax]] [um [$die yMax]]] \
  -layer M6 -adjustment 0.67

# The last gcell row, 1.13 um tall, lies mostly above the core. With
# the strip's capacity, global route ran the buses to banks 5 to 7
# along it (top-route-6), and the detailed router laid them on M4 at
# y = 172 to 173.2 um: the net into u_bank7/lookup_addr[33] had
# 142 um of M4 against 281 um of M6 guides, and setup at SS read
# -183 ps. M6 in that row over the banks is cut to a twentieth. A
# region adjustment takes only the gcells wholly inside it, and one
# of 1.0 had no effect.
set_global_routing_region_adjustment \
  [list [um $first_bank] [um [$core yMax]] [um [$die xMax]] [um [$die yMax]]] \
  -layer M6 -adjustment 0.95

# ==============================================================
# Bands beside the banks
# ==============================================================
# The 2 um bands between the banks' north and south edges and the
# first rows hold no cells, and their M2 to M4 tracks stay open. Run
# top-route-3 blocked them, which kept long nets off M2 there but
# moved the bank pins' east-west wires into the eight rows above the
# band and onto M6: the router left 3,639 violations in that strip.
# Without the blockages (top-route-4) it left 2, and resistance-aware
# layer assignment (route.mk) keeps the long nets high by itself.

# ==============================================================
# Repair after global route
# ==============================================================
# The bank views give their inputs no slew limit, so repair left the
# last wire into a far bank unbuffered: in top-route-10 the net into
# u_bank7/lookup_valid ran about 400 um from its last repeater and
# took 436 ps at SS. Repair splits every wire longer than 150 um: at
# 200 um (top-route-11) the last wire into u_bank7/train_prev[10]
# still took 83 ps and reached the pin with a slew of 252 ps, and 8 of
# the 9 slews over the limit were at repeater inputs on such wires.
# The long wires' buffers are x12 or larger after repair_design and
# after repair_timing (long_wires.tcl).
source $::env(CRAG_ROOT)/flow/crag_tpf/long_wires.tcl

proc repair_design_helper {} {
  log_cmd repair_design -verbose -max_wire_length 150 \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  crag_long_wire_buffers
}

if {[info commands crag_orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper crag_orfs_repair_timing_helper
}
# The buffers that repair_timing adds on the long wires are swapped
# after it, ahead of the stage's incremental route. A swap just before
# repair_timing stopped it with EST-0104 (inconsistent parasitics
# state), even with the estimate renewed; the swaps after
# repair_design are taken in by the incremental route that follows.
proc repair_timing_helper {args} {
  crag_orfs_repair_timing_helper {*}$args
  crag_long_wire_buffers
}

# Repair here covers the worst tenth of the failing endpoints. Over
# all of them it ran past 2,000 rounds with the worst slack standing
# still on the bank 7 inputs.
set ::env(TNS_END_PERCENT) 10
