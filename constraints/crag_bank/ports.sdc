# --------------------------------------------------------------
# ports.sdc   Bank margins, derates and port budgets
# --------------------------------------------------------------

# ==============================================================
# Clock margins
# ==============================================================
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================
# Derates
# ==============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models exist at the typical corner only. Their delays are
# scaled by the library's own flop clock to output, 1.52 times typical
# at SS and 0.71 times at FF, and each corner keeps 10% the other way.
# Their setup and hold checks are scaled by the same flop's own check
# ratios (DFFHQNx1_ASAP7_75t_R at the sharpest entry of its tables):
# setup 2.0 times typical at SS (20.6 against 10.2 ps) and hold 1.5
# times (16.6 against 11.1 ps). Where the flop's ratio lies below 1.1
# (TT, and FF: hold 0.90, setup 1.00), a check grows by 10%. A check
# takes the late factor for setup and the early one for hold.
# The flow loads SS and FF in one session, which holds one set of
# derates: it takes the SS delays, the SS setup check and the FF hold
# check, the corners at which setup and hold bind.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
set sram_derate [dict get {slow {0.90 1.52} typical {0.90 1.10} fast {0.71 1.10} flow {0.90 1.52}} $corner_role]
set sram_check  [dict get {slow {1.50 2.00} typical {1.10 1.10} fast {1.10 1.10} flow {1.10 2.00}} $corner_role]
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early [lindex $sram_derate 0] -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  [lindex $sram_derate 1] -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early [lindex $sram_check 0]  -cell_check [get_lib_cells */$sram]
  set_timing_derate -late  [lindex $sram_check 1]  -cell_check [get_lib_cells */$sram]
}

# ==============================================================
# Drive and load
# ==============================================================
# Every pin is driven by a top-level repeater or register buffer.
# Each output drives a top repeater in the band above the bank row,
# within about 15 um of the pin: 3 fF of wire and 1 fF of input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==============================================================
# Port budgets
# ==============================================================
# Inputs arrive by 700 ps after the mean register clock and hold
# for at least 50 ps. Outputs leave within 150 ps, so 850 ps are
# left outside. Outputs also hold for 20 ps after the mean clock:
# the top's capturing registers may be clocked up to 30 ps after
# the bank's mean, and its shortest route adds about 10 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_max   700
set input_min   50
set output_max  850
set output_min  -20

# Lookup requests
set lookup_ports [get_ports {lookup_valid lookup_addr[*] lookup_tenant[*]}]
set_input_delay {*}$outside -max $input_max $lookup_ports
set_input_delay {*}$outside -min $input_min $lookup_ports

# Training pairs
set train_ports [get_ports {train_valid train_prev[*] train_next[*] train_tenant[*]}]
set_input_delay {*}$outside -max $input_max $train_ports
set_input_delay {*}$outside -min $input_min $train_ports

# Configuration and throttle
set cfg_inputs [get_ports {cfg_valid cfg_op[*] cfg_tenant[*] cfg_addr[*] cfg_wdata[*] throttle[*]}]
set_input_delay {*}$outside -max $input_max $cfg_inputs
set_input_delay {*}$outside -min $input_min $cfg_inputs

set cfg_outputs [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -max $output_max $cfg_outputs
set_output_delay {*}$outside -min $output_min $cfg_outputs

# Candidates
set cand_outputs [get_ports {cand_valid cand_addr[*] cand_tenant[*]}]
set_output_delay {*}$outside -max $output_max $cand_outputs
set_output_delay {*}$outside -min $output_min $cand_outputs

set_input_delay {*}$outside -max $input_max [get_ports cand_credit]
set_input_delay {*}$outside -min $input_min [get_ports cand_credit]

# Reset, registered at the pin like every other input
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan and test
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]

# scan_en and test_mode change only between modes, and each mode
# holds them by case analysis. The flow leaves them free and times
# them from the clock edge, so the enable tree gets a whole cycle.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
