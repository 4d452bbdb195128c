# --------------------------------------------------------------
# views.sdc   Bank partition, constraints of the timing views
# --------------------------------------------------------------

# ==============================================================
# Clock
# ==============================================================
create_clock -name clk -period 1000 [get_ports clk]

# ==============================================================
# Mode
# ==============================================================
# scan_en and test_mode are left free, so that each view holds the
# arcs of both the functional and the shift mode.

# ==============================================================
# Margins, derates and port budgets
# ==============================================================
# write_timing_model counts an input's driving cell into every arc
# that it writes, the clock port's included, while the top drives
# these pins from its own tree and repeaters. set_driving_cell is
# therefore a no-op while the budgets are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source constraints/crag_bank/ports.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
