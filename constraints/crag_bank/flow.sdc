# --------------------------------------------------------------
# flow.sdc   Bank partition, place-and-route constraints
# --------------------------------------------------------------

# ==============================================================
# Clock
# ==============================================================
create_clock -name clk -period 1000 [get_ports clk]

# ==============================================================
# Mode
# ==============================================================
# scan_en and test_mode are left free here, so that one run of
# timing repair covers both the functional and the shift paths.

source constraints/crag_bank/ports.sdc
