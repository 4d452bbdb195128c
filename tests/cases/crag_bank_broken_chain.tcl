# --------------------------------------------------------------
# crag_bank_broken_chain.tcl   Bank with one scan enable cut
# --------------------------------------------------------------
# The middle flop of chain 5 loses its scan enable, so the chain
# still traces whole through SI but cannot shift. Tie cells left
# on nets named after the scan outputs are removed first, so that
# chain 5 is the only chain that fails.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [string match {scan_out*} [$net getName]] && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Walk chain 5 from its port, past the port buffer, to the middle flop
set net [[$block findBTerm {scan_in[5]}] getNet]
set flops {}
while {$net ne "NULL"} {
  set next ""
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$next eq "" && $buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
    continue
  }
  if {$next eq ""} break
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect [odb::dbNet_create $block broken_scan_enable]
puts "case: scan enable of [$victim getName] cut, flop [expr {[llength $flops] / 2}] of [llength $flops] on chain 5"
