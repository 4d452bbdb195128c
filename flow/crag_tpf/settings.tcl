# --------------------------------------------------------------
# settings.tcl   Top floorplan and scan targets
# --------------------------------------------------------------

# ==============================================================
# Outline
# ==============================================================
# Sizes in um. The die is six times as wide as it is high; the
# banks stand in one row with this margin above and below them.
# The bank outline is solved with the top region and the margin
# together, so they move in the ratio 12 to 1 (twice the aspect)
# and the bank keeps its size when the west region grows.
set aspect         6.0
set top_region     51.0
set channel        10.0
set channel_max    12.0
set margin         5.5

# ==============================================================
# Banks
# ==============================================================
set bank_master    crag_bank
set bank_count     8
set bank_orient    R0
set legal_orient   {R0 R180 MX MY}
set bank_halo      1.0

# ==============================================================
# Pins
# ==============================================================
# The tag pipeline is to the north, the register port and the
# clock root to the west. The south and east edges have no pins.
set pin_layers {north M7 west M6}
set pin_groups {
  north {miss_* pf_* fb_*}
  west  {clk rst_n reg_* scan_en test_mode scan_in* scan_out*}
}

# ==============================================================
# Scan and routing
# ==============================================================
set scan_chains      4
set scan_excluded    {*u_stage1 *u_stage2}
set min_layer        M2
set top_layer        M7
set supply_layers    {M8 M9}
