# --------------------------------------------------------------
# scan_chains.tcl   Chain lengths and netlist for the shift test
# --------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A bad input for the shift test edits the database here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ==============================================================
# Tracing
# ==============================================================
# From a net, the scan path continues at exactly one scan input
# (SI of a scan flop, or scan_in of a hardened bank) or ends at
# the scan output gate or, behind a bank, at the port itself.
# Buffers and inverters on the way are followed, up to 64 of them,
# since repair puts repeaters on the long wires to far banks.
proc scan_successors {net depth inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match {scan_in*} $pin] && [[$inst getMaster] isBlock]} {
      lappend found [list block $iterm $inverted]
    } elseif {[string match {scan_out*_gate} [$inst getName]] && $pin in {A B}} {
      # Timing repair may swap the AND gate's inputs
      lappend found [list end $inst $inverted]
    } elseif {$depth < 64 && [regexp {^(BUF|HB|INV)} $master]} {
      set out [output_net $inst Y]
      if {$out eq ""} continue
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found {*}[scan_successors $out [expr {$depth + 1}] $flip]
    }
  }
  return $found
}

# Port that a net reaches, through buffers
proc reached_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [$bterm getName] }
  }
  if {$depth >= 64} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set port [reached_port [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$port ne ""} { return $port }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [$iterm getNet]
}

# ==============================================================
# Chains
# ==============================================================
# Lengths of the chains inside hardened banks, from their own trace
set block_chains [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)] && $::env(CHECK_BLOCK_CHAINS) ne ""} {
  set handle [open $::env(CHECK_BLOCK_CHAINS)]
  foreach {chain length inverted} [read $handle] {
    dict set block_chains $chain [list $length $inverted]
  }
  close $handle
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}

set errors 0
set lengths [dict create]
set on_chain [dict create]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set result ""
  while {$net ne ""} {
    set next [scan_successors $net 0 $inverted]
    if {[llength $next] != 1} {
      set result "[llength $next] scan successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        set result "loop at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $chain
      incr length
      set inverted [expr {!$inverted}]
      set net [output_net $object QN]
    } elseif {$kind eq "block"} {
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
      if {![dict exists $block_chains $inner]} {
        set result "no traced length for chain $inner of [[$object getInst] getName]"
        break
      }
      lassign [dict get $block_chains $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [output_net [$object getInst] $pin]
    } else {
      if {$kind eq "port"} {
        set port_reached [$object getName]
      } else {
        set port_reached [reached_port [output_net $object Y] 0]
      }
      if {$port_reached ne "scan_out\[$chain\]"} {
        set result "ends at '$port_reached'"
      }
      break
    }
  }
  if {$net eq "" && $result eq ""} { set result "open after $length flops" }
  if {$result ne ""} {
    puts "ERROR chain $chain: $result"
    incr errors
  }
  puts [format "chain %-3d %6d flops%s" $chain $length [expr {$inverted ? ", inverted" : ""}]]
  dict set lengths $chain [list $length $inverted]
}

# A net named after a port but not on it becomes a second driver
# of that port in the written netlist
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set named [$block findNet $port]
  if {$named ne "NULL" && $named ne [[$block findBTerm $port] getNet]} {
    set drivers [lmap iterm [$named getITerms] {[$iterm getInst] getName}]
    puts "ERROR net $port is not the port's net but is driven by {$drivers}, so the netlist drives the port twice"
    incr errors
  }
}

# Every scan flop on exactly one chain
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set chained [dict size $on_chain]
puts "FIGURE scan_chains $chain_count"
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE scan_flops_off_chain [expr {$scan_flops - $chained}]"
puts "FIGURE scan_plain_flops [llength $plain_flops]"
# Only the reset synchronizer stays out of scan: its flops have
# asynchronous pins and no scan twin.
foreach name $plain_flops {
  if {![string match *u_stage1 $name] && ![string match *u_stage2 $name]} {
    puts "ERROR flop $name is not a scan flop"
    incr errors
  }
}
if {$chained != $scan_flops} {
  puts "ERROR [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr errors
}

# ==============================================================
# Outputs for the simulation
# ==============================================================
set handle [open $::env(CHECK_CHAINS) w]
dict for {chain entry} $lengths {
  puts $handle "$chain $entry"
}
close $handle

write_verilog $::env(CHECK_NETLIST)

if {$errors} {
  puts "SCAN-TRACE FAIL: $errors errors"
  exit 1
}
puts "SCAN-TRACE PASS"
