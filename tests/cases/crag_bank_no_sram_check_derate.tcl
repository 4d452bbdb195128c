# --------------------------------------------------------------
# crag_bank_no_sram_check_derate.tcl   SRAM checks at library values
# --------------------------------------------------------------
# The SRAM setup and hold checks lose their derates, so at SS the
# setup time is the typical view's own, half the specified figure.
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */$sram]
  set_timing_derate -cell_check -late  1.0 [get_lib_cells */$sram]
}
puts "case: SRAM setup and hold checks without derate"
