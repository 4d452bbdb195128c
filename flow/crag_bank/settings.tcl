# --------------------------------------------------------------
# settings.tcl   Bank floorplan and scan targets
# --------------------------------------------------------------

# ==============================================================
# Macros
# ==============================================================
# Four columns on the south edge, west to east. A column lists its
# macros from the bottom up as role names; roles are given to the
# instances of a master in the order of their names. The fakeram
# pins sit on the macro's left edge, so R0 faces them west and MY
# faces them east.
set macro_roles {
  index    fakeram_256x64
  history  fakeram_256x128
}
set macro_columns {
  {index0 index1}
  {history0}
  {history1}
  {index2 index3}
}
set macro_orient {
  index0    MY
  index1    MY
  history0  R0
  history1  MY
  index2    R0
  index3    R0
}
set legal_orient {R0 R180 MX MY}

# The middle gap is narrower than two halos, so it has no rows and
# takes no cells: the history row select must sit above the macros
# or in the channels, and no net crosses a history SRAM, where M2
# and M4 are blocked. The two logic channels share the rest.
set gap_width 3.0

# Height in um of the strip above the history SRAMs that holds the
# first gates of the row select
set select_strip 15.0

# Keep-out in um: rows stop this far from every macro edge, which
# leaves the M4 pins room for their escapes. Partial placement
# blockages in front of the pins were tried and dropped, because
# the detailed placer treats them as hard and fails on the fixed
# end caps inside them (DPL-0004).
set macro_halo 2.0

# ==============================================================
# Utilization
# ==============================================================
set utilization        0.53
set placed_utilization 0.70

# ==============================================================
# Pins
# ==============================================================
# All on the north edge, west to east, with clk and rst_n at the
# middle between the request and the result groups.
set pin_side  north
set pin_layer M5
set pin_groups {
  lookup   {lookup_*}
  train    {train_*}
  middle   {clk rst_n}
  cfg      {cfg_* throttle*}
  cand     {cand_*}
  test     {scan_* test_mode}
}

# ==============================================================
# Scan and routing
# ==============================================================
set scan_chains      8
set scan_excluded    {*u_stage1 *u_stage2}
set min_layer        M2
set top_layer        M5
set supply_pin_layer M5
