# --------------------------------------------------------------
# eco_timing.tcl   ECO constraints, parasitics and figures
# --------------------------------------------------------------
# Sourced after load_design, with ::crag_eco_spef naming the SPEF
# that extract.tcl wrote for the loaded database.

# Budgets from the mean clock of the built tree
set ::clock_tree_built 1
read_sdc $::env(CRAG_SDC)
set_propagated_clock [all_clocks]

# The bank's view times each input's setup by a scalar arc, taken at
# a sharp transition. The top drives the bank's inputs through up to
# 150 um of wire: in flat timing of eco-12a the input buffer behind
# u_bank7/train_prev[34] took 95 ps at the transition it gets, and
# bank 7's inputs missed setup by 20.9 ps where the view read +8.3 ps.
# The ECO times the banks' inputs with CRAG_ECO_BANK_INPUT_MARGIN of
# setup uncertainty at their clock pins on top of the 30 ps of
# ports.sdc.
set_clock_uncertainty -setup [expr {30 + $::env(CRAG_ECO_BANK_INPUT_MARGIN)}] [get_pins u_bank*/clk]

# ASAP7 has one set of extraction rules, so both corners read the
# same SPEF. Each corner reads it on its own, because a SPEF read
# once leaves the fast corner's hold about 6 ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::crag_eco_spef
}

# Figures compared before and after the ECO
proc crag_eco_figures {} {
  dict create \
    setup_wns   [worst_slack -max -corner slow] \
    setup_tns   [total_negative_slack -max -corner slow] \
    hold_fast   [worst_slack -min -corner fast] \
    hold_slow   [worst_slack -min -corner slow] \
    hold_tns    [total_negative_slack -min -corner fast] \
    setup_ends  [sta::endpoint_violation_count max] \
    hold_ends   [sta::endpoint_violation_count min] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}

proc crag_eco_line {label figures} {
  dict with figures {
    format "ECO %-10s setup %7.1f ps (TNS %9.1f, %4d ends)  hold FF %6.1f ps (TNS %7.1f)  hold SS %6.1f ps  %4d hold ends  slew %3d  cap %3d" \
      $label $setup_wns $setup_tns $setup_ends $hold_fast $hold_tns $hold_slow $hold_ends $slew $capacitance
  }
}
