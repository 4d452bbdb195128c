# --------------------------------------------------------------
# func.sdc   Bank partition, functional mode
# --------------------------------------------------------------

# ==============================================================
# Clock
# ==============================================================
create_clock -name clk -period 1000 [get_ports clk]

# ==============================================================
# Mode
# ==============================================================
# Functional mode: scan chains closed and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]

source constraints/crag_bank/ports.sdc
