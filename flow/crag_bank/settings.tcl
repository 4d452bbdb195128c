# --------------------------------------------------------------
# settings.tcl   Bank floorplan and scan targets
# --------------------------------------------------------------

# ==============================================================
# Macros
# ==============================================================
# Four columns west to east. A column lists its macros as pairs of
# the core edge each stands on and a role name; roles are given to
# the instances of a master in the order of their names. The index
# ways stand in one row on the south edge, and the history SRAMs hang
# from the north edge above the outer two ways, so the lookup logic
# fills the middle with every SRAM pin facing it.
set macro_roles {
  index    fakeram_256x64
  history  fakeram_256x128
}
set macro_columns {
  {south index0 north history0}
  {south index1}
  {south index2}
  {south index3 north history1}
}

# The fakeram pins sit on the macro's left edge, read data lowest and
# address, enables and clock highest. The flips face each pair of
# index ways across one pin channel and both history SRAMs inward,
# and put every read port at the end nearer the middle: index read
# data up, history address and enables down.
set macro_orient {
  index0    R180
  index1    MX
  index2    R180
  index3    MX
  history0  R180
  history1  MX
}
set legal_orient {R0 R180 MX MY}

# Widths in um between the columns, west to east. The outer two are
# pin channels shared by a pair of index ways; the middle one takes
# the rest of the core's width.
set pin_channel 14.0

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
