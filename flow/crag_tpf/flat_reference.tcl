# --------------------------------------------------------------
# flat_reference.tcl   Port-budget reference of flat timing
# --------------------------------------------------------------
# Run in sta, one corner a session, on the repaired top's netlist and
# extraction with every bank copy's final netlist and extraction.
# Flat timing (the project's check across both levels) reads the
# top's SDC with every register of both levels loaded, so its port
# budgets count from the register that at_mean_arrival picks among
# them all; sign-off at the top counts from the top's own registers,
# since each bank is a timing view there. In top-route-17 the first
# lay 13.5 ps later at SS, and one input path that passed sign-off
# missed setup in flat timing by 1.1 ps. This session writes, for its
# corner, the flat reference register and its clock arrival, and the
# mean arrival at the top's own registers, so that the swap stage
# judges port paths at both references (port_offsets.tcl).
#
#   CRAG_CORNER       slow or fast (the swap session's corner names)
#   CRAG_LIBS         the flow's Liberty files of that corner; the
#                     bank's timing view among them is left out
#   CRAG_TOP_NETLIST  CRAG_TOP_SPEF  CRAG_BANK_NETLIST  CRAG_BANK_SPEF
#   CRAG_SDC          the top's functional constraints
proc fail {message} {
  puts "Error: flat reference: $message"
  exit 1
}

set corner $::env(CRAG_CORNER)
if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
set libs [lsearch -all -inline -not -glob $::env(CRAG_LIBS) */crag_bank*]
foreach file [concat $libs $::env(CRAG_TOP_NETLIST) $::env(CRAG_TOP_SPEF) \
                $::env(CRAG_BANK_NETLIST) $::env(CRAG_BANK_SPEF) $::env(CRAG_SDC)] {
  if {![file isfile $file]} { fail "missing $file" }
}
if {[llength $libs] == [llength $::env(CRAG_LIBS)] || [llength $libs] == 0} {
  fail "the Liberty list has no bank view to leave out, or nothing else"
}

# Every message counts but the SIMPLE libraries' timing groups on
# output ports (STA-1212), which the reader drops
proc quiet {command} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set other [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)(?! 1212:)}]
  if {$error} { lappend other $message }
  if {[llength $other]} { fail "$command: [join $other {; }]" }
}

foreach lib $libs { quiet [list read_liberty $lib] }
quiet [list read_verilog $::env(CRAG_BANK_NETLIST)]
quiet [list read_verilog $::env(CRAG_TOP_NETLIST)]
quiet [list link_design crag_tpf]
set banks {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "crag_bank"} { lappend banks [get_full_name $inst] }
}
if {[lsort $banks] ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
  fail "bank copies: $banks"
}
quiet [list read_spef $::env(CRAG_TOP_SPEF)]
foreach bank $banks { quiet [list read_spef -path $bank $::env(CRAG_BANK_SPEF)] }

set ::clock_tree_built 1
quiet [list read_sdc $::env(CRAG_SDC)]
set_propagated_clock [all_clocks]

# The reference that the SDC's at_mean_arrival chose over both levels
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} { fail "[llength $chosen] reference registers chosen for clk" }
set reference $::clock_arrival::chosen([lindex $chosen 0])

proc arrival {pin} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk]} { fail "no rising clock arrival at [sta::get_full_name $pin]" }
  set corners [dict get $rising clk]
  if {[dict size $corners] != 1} { fail "[dict size $corners] corners loaded" }
  return [sta::time_sta_ui [lindex $corners 1]]
}

# Mean arrival at the top's own registers, as the swap session sees
# them, and at every register
lassign [::clock_arrival::measure clk] name pins means
set top {}
set all {}
dict for {pin corners} $pins {
  set time [sta::time_sta_ui [lindex $corners 1]]
  lappend all $time
  if {![regexp {^u_bank\d+/} [sta::get_full_name $pin]]} { lappend top $time }
}
if {[llength $top] == 0 || [llength $top] == [llength $all]} { fail "no top or no bank registers" }
set mean_top [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

puts [format "FLAT %s reference %s %.3f mean_all %.3f registers %d mean_top %.3f top_registers %d" \
  $corner [sta::get_full_name $reference] [arrival $reference] $mean_all [llength $all] $mean_top [llength $top]]
