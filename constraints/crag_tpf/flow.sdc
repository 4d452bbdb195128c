# --------------------------------------------------------------
# flow.sdc   Top level, place-and-route constraints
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

source constraints/crag_tpf/ports.sdc

# ==============================================================
# Shift-only paths
# ==============================================================
# Each scan output passes its chain only through an AND with
# scan_en, and each scan input reaches only scan-mux inputs, so
# both carry data in shift mode alone, where clk runs at 10 ns.
# The flow times them over ten cycles of the functional clock and
# keeps their hold check on the launching edge.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  9  -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to   [get_ports {scan_out[*]}]
set_multicycle_path -hold  9  -to   [get_ports {scan_out[*]}]

# scan_en and test_mode are held by case analysis in both sign-off
# modes and change only between them, with the clock held for many
# cycles. The flow gives their trees four cycles to the farthest
# bank and no hold check, which would only add buffers.
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold  3 -from [get_ports {scan_en test_mode}]
