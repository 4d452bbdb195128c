# --------------------------------------------------------------
# eco.mk       Top repair after routing
# --------------------------------------------------------------

# ==============================================================
# Scope
# ==============================================================
# A round that changes more nets than this is not a residue, and the
# stage stops before routing them. On top-route-8, 819 changed nets
# routed clean in seven passes. A full repair on top-route-5 changed
# 3,574, and the router's second pass still stood at 14,648
# violations when it was stopped.
export CRAG_ECO_MAX_NETS = 1000

# The flights to these banks carry the worst setup paths, and hold
# buffers stay off them where other paths allow.
export CRAG_ECO_FAR_BANKS = 4 5 6 7

# ==============================================================
# Bank clock pins
# ==============================================================
# Cells of the H-tree whose threshold flavour the stage may change to
# bring the bank clock pins together after routing (clock_balance.tcl):
# the quarter buffers, two bank pins each, and the half buffers, two
# quarters each.
export CRAG_ECO_CLOCK_CELLS = clk_quarter_buffer_0 clk_quarter_buffer_1 clk_quarter_buffer_2 \
                              clk_quarter_buffer_3 clk_half_buffer_0 clk_half_buffer_1

# The west half buffer also clocks the top's registers, through the
# return buffer and the tap. Their latest register stood 17.6 ps
# below the domain's latest in top-route-14, so the tap may move
# later by at most this much (ps, at SS).
export CRAG_ECO_CLOCK_TAP      = clk_tap_buffer/A
export CRAG_ECO_CLOCK_TAP_RISE = 10

# ==============================================================
# Repair
# ==============================================================
# The extracted wires are sign-off's, so only a small margin is
# left for the nets that are routed again.
export CRAG_ECO_SETUP_MARGIN = 5

# Rounds of driver sizing for slew, one size step each
export CRAG_ECO_SLEW_ROUNDS = 4

# Setup is repaired by sizing alone, under repair_timing's iteration
# limit. On top-route-10 it ended in two minutes, after 616 cells.
export CRAG_ECO_SETUP_ITERATIONS  = 400
export CRAG_ECO_SETUP_TNS_PERCENT = 100

# Hold is repaired to 8 ps. The input budgets count from a register
# near the mean clock, which this two-corner session picks apart
# from sign-off's one-corner sessions: on top-route-8, miss_addr[39]
# read -8.9 ps of hold at FF here and -13.7 ps at sign-off.
export CRAG_ECO_HOLD_MARGIN         = 8
export CRAG_ECO_HOLD_BUFFER_PERCENT = 2

# ==============================================================
# Route
# ==============================================================
# Rounds of the route fix (the nets of each violation that the
# router leaves are routed again with every other wire held).
export CRAG_ECO_FIX_ROUNDS = 2

# Sign-off's layout markers on rules that the router does not model,
# x and y in um, from the sign-off run of the routed top that this
# stage reads. The nets with a shape within the reach of a marker are
# routed again, and a marker that meets no net stops the stage. The
# list is empty for a new layout. V1 corner spacing (V1.S.2) needs no
# marker here: in eco-12d the marker of top-route-12 at 43.80 84.61
# came back at the same access point of the clock gate's CLK pin, so
# the stage finds and repairs such cuts itself (cut_spacing.tcl).
export CRAG_ECO_MARKERS      =
export CRAG_ECO_MARKER_REACH = 0.05

# Rounds of the V1 corner spacing repair for cuts that the stage's own
# route places (cut_spacing.tcl). Each is a detailed route of its own,
# 28 minutes on 4 threads for eco-12d's top. A cut of the routed top
# costs none: it is blocked during the stage's route. Run so on
# eco-12d's 5_5_fix.odb, clk_top_branch_10 reached the clock gate's
# CLK pin on M2 with no V1, and no cut was left.
export CRAG_ECO_CUT_ROUNDS = 2

# ==============================================================
# Bank outputs
# ==============================================================
# A bank output that misses setup by less than this slack (ps), with
# its nearest load farther than the reach (um), gets a buffer at the
# pin (eco.tcl). The bank's budget assumes a load within about 15 um.
export CRAG_ECO_BANK_OUTPUT_SLACK  = 20
export CRAG_ECO_BANK_OUTPUT_REACH  = 20
export CRAG_ECO_BANK_OUTPUT_BUFFER = BUFx12f_ASAP7_75t_SL

# Setup margin (ps) of the banks' inputs beyond the view, for the
# slew at the pin that the view's scalar arcs leave out (eco_timing.tcl).
# With 30 ps, flat timing of eco-12d still read bank 7's inputs at
# -2.7 ps at SS.
export CRAG_ECO_BANK_INPUT_MARGIN = 40

# Nets on cells within this gap (um) of a new or resized cell in the
# same row are routed again (eco.tcl)
export CRAG_ECO_NEIGHBOUR_GAP = 0.108

# New route sessions after DRT-1231 on a pin of an untouched net
# (eco_route.tcl), each from the repaired database with the nets of
# the pins named so far taken off
export CRAG_ECO_ACCESS_ROUNDS = 3
