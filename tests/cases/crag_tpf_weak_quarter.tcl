# --------------------------------------------------------------
# crag_tpf_weak_quarter.tcl   One quarter of the H-tree on a BUFx2
# --------------------------------------------------------------
# The quarter buffer of banks 0 and 1 becomes a BUFx2, which drives
# its two 71 um arms far slower than the tree's BUFx16f: the two bank
# pins then lie well over 15 ps after the others at SS.
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inst  [$block findInst clk_quarter_buffer_0]
if {$inst eq "NULL"} { error "case: no clk_quarter_buffer_0" }
$inst swapMaster $weak
puts "case: clk_quarter_buffer_0 is a BUFx2"
