# --------------------------------------------------------------
# shift.sdc   Top level, scan shift mode
# --------------------------------------------------------------

# ==============================================================
# Clock
# ==============================================================
create_clock -name clk -period 10000 [get_ports clk]

# ==============================================================
# Mode
# ==============================================================
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pin.
set_case_analysis 1 [get_ports test_mode]

source constraints/crag_tpf/ports.sdc
