# --------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching
# --------------------------------------------------------------

# ==============================================================
# Swap
# ==============================================================
# ASAP7's scan_replace fails, so each plain flop is rebuilt as the
# SDFH flop of the same size and Vt under the same name. Both give
# QN = !D in functional mode. Flops with asynchronous pins (the
# reset synchronizer) have no scan twin and stay as they are.
proc crag_scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH flops."
  return $swapped
}

# ==============================================================
# Stitch
# ==============================================================
# The scan flops are cut by x into two columns for each chain.
# Chain k runs down the first of its columns and back up the
# second, so that both of its ends lie near the north edge, where
# scan_in[k] and scan_out[k] are. Every SDFH stage inverts, which
# the shift test must take into account.
proc crag_scan_stitch {chains} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
  set total [llength $flops]
  set columns [expr {2 * $chains}]
  if {$total < $columns} {
    utl::error FLW 902 "Scan stitch: $total scan flops for $chains chains."
  }

  # The output gates take the enable straight from its port, ahead
  # of the tree that repair builds for the scan flops.
  set enable [[$block findBTerm scan_en] getNet]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered {}
    foreach column [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$column * $total / $columns}]
      set last  [expr {($column + 1) * $total / $columns - 1}]
      set part [lsort -integer -index 1 [lrange $flops $first $last]]
      if {$column % 2 == 0} { set part [lreverse $part] }
      lappend ordered {*}$part
    }
    set previous [crag_scan_input_net $block "scan_in\[$chain\]"]
    foreach flop $ordered {
      set inst [lindex $flop 3]
      [$inst findITerm SI] connect $previous
      set previous [crag_scan_output_net $block $inst]
    }
    crag_scan_drive_output $block "scan_out\[$chain\]" $previous $enable
    utl::info FLW 903 "Scan chain $chain: [llength $ordered] flops."
  }
}

# Net that a scan input port drives, past a port buffer if any
proc crag_scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 904 "Scan stitch: no port $port." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  # The RTL leaves scan inputs unread, so the flow gave them no port
  # buffer. One is added at the pin.
  set label [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  crag_scan_port_buffer $block $bterm "${label}_buffer" $net $buffered
  return $buffered
}

proc crag_scan_port_buffer {block bterm name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc crag_scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan outputs low. Each chain end reaches its port
# through an AND with the scan enable, so the port stays low in
# functional mode, as in the RTL, and has no functional path.
proc crag_scan_drive_output {block port net enable_net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 905 "Scan stitch: no port $port." }
  set label [string map {[ _ ] {}} $port]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "${label}_gate"]
  set gated [odb::dbNet_create $block "${label}_gated"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated
  lassign [$bterm getFirstPinLocation] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # A port buffer from placement is kept and fed from the gate
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $gated
        return
      }
    }
    $bterm disconnect

    # The RTL's tie-low cell would still drive a net of the port's name
    if {[llength [$port_net getBTerms]] == 0} {
      foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$port_net getITerms]] == 0} { odb::dbNet_destroy $port_net }
    }
  }
  set port_net [odb::dbNet_create $block "${label}_port"]
  crag_scan_port_buffer $block $bterm "${label}_buffer" $gated $port_net
  $bterm connect $port_net
}
