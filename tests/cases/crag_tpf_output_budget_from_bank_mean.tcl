# --------------------------------------------------------------
# crag_tpf_output_budget_from_bank_mean.tcl   Output met only at the later reference
# --------------------------------------------------------------
# The latest-arriving output budget of pf_addr[16] grows until its
# path at SS has 5 ps of setup left from the SDC's reference, the
# register nearest the mean clock of both levels. From the top's own
# registers, which lie earlier, the path then misses its budget: flat
# setup passes and the port budget check must fail.
set port [get_ports {pf_addr[16]}]
set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
if {[llength $paths] == 0} {
  puts "case: no setup path to pf_addr\[16\]"
} else {
  set slack [get_property [lindex $paths 0] slack]
  set_output_delay {*}$::outside -max [expr {400 + $slack - 5.0}] $port
  puts [format "case: pf_addr\[16\] output budget 400 ps raised by %.1f ps" [expr {$slack - 5.0}]]
}
