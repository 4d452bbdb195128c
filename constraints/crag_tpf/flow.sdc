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

# ==============================================================
# Input hold
# ==============================================================
# The port budgets count from the register nearest the mean clock.
# The flow finds it with both corners loaded, sign-off at each corner
# alone, and at FF sign-off's can sit about 15 ps earlier: in
# top-route-8 the flow read +0.9 ps of hold from miss_addr[39] where
# sign-off read -13.7 ps. The flow repairs the data inputs' hold
# against an arrival 20 ps earlier than the budget, and the scan
# inputs' too: in top-route-12, repaired without it, scan_in[1]
# missed hold by 1.2 ps at FF in sign-off's shift mode.
set_input_delay {*}$outside -min -20 [get_ports {miss_valid miss_addr[*] miss_ctx[*] pf_ready \
  fb_valid fb_tenant[*] fb_useful reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
