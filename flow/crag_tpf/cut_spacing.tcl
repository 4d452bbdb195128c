# --------------------------------------------------------------
# cut_spacing.tcl   V1 corner spacing at the router's cuts
# --------------------------------------------------------------
# The platform's DRC deck holds two V1 cuts whose facing edges both
# have a 5 nm M2 end cap at least 23 nm apart corner to corner
# (V1.S.2). The technology LEF gives the detailed router only the
# 18 nm edge spacing, so it can drop a cut at a pin access point
# within 23 nm of a V1 that the cell's own layout draws (eco-12d:
# the CLK pin of an ICGx8DC). Cell against cell is the library's
# own and is left out.

set ::crag_cut_spacing 23
set ::crag_cut_end_cap 5
array set ::crag_cut_masters {}

# ==============================================================
# Shapes of a master
# ==============================================================
# V1 cuts of the pins and obstructions, as {owner x1 y1 x2 y2}, and
# the M2 shapes that can cap them, in the master's own frame
proc crag_cut_master {master} {
  set name [$master getName]
  if {[info exists ::crag_cut_masters($name)]} { return $::crag_cut_masters($name) }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [$mterm getName] $box }
    }
  }
  foreach box [$master getObstructions] { lappend boxes OBS $box }
  set cuts {}
  set metal {}
  foreach {owner box} $boxes {
    if {[$box isVia]} continue
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch [[$box getTechLayer] getName] {
      V1 { lappend cuts [list $owner {*}$rect] }
      M2 { lappend metal $rect }
    }
  }
  set ::crag_cut_masters($name) [list $cuts $metal]
  return $::crag_cut_masters($name)
}

proc crag_cut_place {inst rect} {
  lassign $rect x1 y1 x2 y2
  set transform [$inst getTransform]
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0     { set placed [list $x1 $y1 $x2 $y2] }
    MX     { set placed [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MY     { set placed [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    R180   { set placed [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
    R90    { set placed [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
    R270   { set placed [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
    MXR90  { set placed [list $y1 $x1 $y2 $x2] }
    MYR90  { set placed [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
  }
  lassign $placed x1 y1 x2 y2
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

# Bins of 1 um by the centre of a cut. A cut within the spacing of
# another lies in the same bin or one of its eight neighbours.
proc crag_cut_bin {rect} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2 / $::crag_cut_bin}] [expr {($y1 + $y2) / 2 / $::crag_cut_bin}]]
}

# ==============================================================
# End caps
# ==============================================================
# An edge is capped when one M2 shape covers the 5 nm beyond it
# along part of its length, as the deck's end-cap region does.
proc crag_cut_capped {cut side metal cap} {
  lassign $cut x1 y1 x2 y2
  foreach rect $metal {
    lassign $rect m1 n1 m2 n2
    switch $side {
      east  { set hit [expr {$m1 <= $x2 && $m2 >= $x2 + $cap && $n1 < $y2 && $n2 > $y1}] }
      west  { set hit [expr {$m1 <= $x1 - $cap && $m2 >= $x1 && $n1 < $y2 && $n2 > $y1}] }
      north { set hit [expr {$n1 <= $y2 && $n2 >= $y2 + $cap && $m1 < $x2 && $m2 > $x1}] }
      south { set hit [expr {$n1 <= $y1 - $cap && $n2 >= $y1 && $m1 < $x2 && $m2 > $x1}] }
    }
    if {$hit} { return 1 }
  }
  return 0
}

# Corner distance in dbu of two cuts that share no projection, or
# "" for any other pair
proc crag_cut_corner {cut other} {
  lassign $cut x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  set dx [expr {max($u1 - $x2, $x1 - $u2)}]
  set dy [expr {max($v1 - $y2, $y1 - $v2)}]
  if {$dx <= 0 || $dy <= 0} { return "" }
  return [expr {hypot($dx, $dy)}]
}

# Whether a facing pair of edges of the two cuts is capped on both
proc crag_cut_facing_capped {cut other metal other_metal cap} {
  lassign $cut x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  set facing_x [expr {$u1 >= $x2 ? {east west} : {west east}}]
  set facing_y [expr {$v1 >= $y2 ? {north south} : {south north}}]
  foreach facing [list $facing_x $facing_y] {
    lassign $facing side other_side
    if {[crag_cut_capped $cut $side $metal $cap] && [crag_cut_capped $other $other_side $other_metal $cap]} {
      return 1
    }
  }
  return 0
}

# ==============================================================
# Lister
# ==============================================================
# Every V1 cut of a signal or clock net's wire within the spacing
# of a cell's V1 or of another wire's V1, corner to corner, with
# both facing edges capped. Each item is
# {net cut owner other distance}, with owner an instance pin,
# an instance's OBS or another net, boxes in dbu and the distance
# in nm.
proc crag_cut_conflicts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::crag_cut_spacing * $dbu / 1000.0}]
  set cap [expr {$::crag_cut_end_cap * $dbu / 1000.0}]
  set ::crag_cut_bin $dbu
  array set cuts_at {}
  array set wires {}

  # Cell cuts by bin
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [crag_cut_master $master] cuts
    foreach cut $cuts {
      set rect [crag_cut_place $inst [lrange $cut 1 4]]
      lappend cuts_at([crag_cut_bin $rect]) [list $inst [lindex $cut 0] $rect]
    }
  }

  # Wire cuts and the M2 that caps them
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set cuts {}
    set metal {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M2"} {
            lappend metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          set rect [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                         [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
          switch [[$box getTechLayer] getName] {
            V1 { lappend cuts $rect }
            M2 { lappend metal $rect }
          }
        }
      }
    }
    if {[llength $cuts] == 0} continue
    set wires([$net getName]) $metal
    foreach rect [lsort -unique $cuts] {
      lappend routed [list $net $rect]
    }
  }
  foreach item $routed {
    lassign $item net rect
    lappend cuts_at([crag_cut_bin $rect]) [list $net "" $rect]
  }

  # Pairs
  set conflicts {}
  set near 0
  foreach item $routed {
    lassign $item net rect
    set name [$net getName]
    lassign [crag_cut_bin $rect] bx by
    set candidates {}
    foreach column [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
      foreach row [list [expr {$by - 1}] $by [expr {$by + 1}]] {
        set key [list $column $row]
        if {[info exists cuts_at($key)]} { lappend candidates {*}$cuts_at($key) }
      }
    }
    foreach candidate $candidates {
      lassign $candidate object owner other
      set distance [crag_cut_corner $rect $other]
      if {$distance eq "" || $distance >= $limit} continue

      # A pair of wire cuts is listed once, from its western cut
      if {$owner eq ""} {
        if {[lindex $other 0] < [lindex $rect 0]} continue
        set label net:[$object getName]
        set metal $wires($name)
        set other_metal $wires([$object getName])
      } else {
        set label [$object getName]/$owner
        set metal [concat $wires($name) [lmap box [lindex [crag_cut_master [$object getMaster]] 1] {
          crag_cut_place $object $box
        }]]
        set other_metal $metal
      }
      if {![crag_cut_facing_capped $rect $other $metal $other_metal $cap]} {
        incr near
        continue
      }
      lappend conflicts [list $name $rect $label $other [expr {$distance * 1000.0 / $dbu}]]
    }
  }
  utl::info FLW 945 "V1 corner spacing: [llength $routed] wire cuts, [llength $conflicts] within $::crag_cut_spacing nm of a capped V1, $near more without both end caps."
  return $conflicts
}

proc crag_cut_describe {block conflict} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign $conflict net rect label other distance
  set um [lmap value [concat $rect $other] { format %.3f [expr {$value / $dbu}] }]
  return [format "%s cut (%s %s %s %s) to %s (%s %s %s %s): %.1f nm" $net {*}[lrange $um 0 3] $label {*}[lrange $um 4 7] $distance]
}

# ==============================================================
# Repair
# ==============================================================
# Each listed cut gets a V1 obstruction of its own size and its net
# loses its wires, so that the next route reaches the pin at another
# access point. Call between global_route -start_incremental and
# -end_incremental. Returns the obstructions and the nets' names.
proc crag_cut_block {block conflicts} {
  set layer [[$block getTech] findLayer V1]
  set obstructions {}
  foreach conflict $conflicts {
    lassign [lindex $conflict 1] x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  set names [lsort -unique [lmap conflict $conflicts { lindex $conflict 0 }]]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[llength $names] > 0} {
    utl::info FLW 946 "V1 corner spacing: [llength $obstructions] cuts blocked, routed again: [join $names {, }]."
  }
  return [list $obstructions $names]
}

proc crag_cut_release {obstructions} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}

# A round of its own: block, route with the command given, release.
proc crag_cut_repair {block conflicts route} {
  global_route -start_incremental
  lassign [crag_cut_block $block $conflicts] obstructions names
  global_route -end_incremental
  set failed [catch {uplevel #0 $route} message options]
  crag_cut_release $obstructions
  if {$failed} { return -options $options $message }
  return $names
}

# The repair stage's own check: a conflict on the clock trunk stops it,
# since the stage keeps the trunk as routed.
proc crag_eco_cuts {block} {
  set cuts [crag_cut_conflicts $block]
  foreach cut $cuts {
    if {[[$block findNet [lindex $cut 0]] getNonDefaultRule] ne "NULL"} {
      utl::error FLW 949 "ECO: clock trunk [crag_cut_describe $block $cut]; the stage keeps the trunk as routed."
    }
    utl::info FLW 947 "ECO: V1 [crag_cut_describe $block $cut]."
  }
  return $cuts
}
