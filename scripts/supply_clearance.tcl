read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set tile [expr {5 * $dbu}]

# The LEF58 spacing tables of V3 to V6 are not read by getSpacing, which returns 0 there; their
# default of 0.034 um stands in.
proc spacing {layer width} {
  global spacing_of
  if {![info exists spacing_of($layer,$width)]} {
    set value [[[ord::get_db_tech] findLayer $layer] getSpacing $width]
    if {$value == 0} {
      set value [expr {round(0.034 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    set spacing_of($layer,$width) $value
  }
  return $spacing_of($layer,$width)
}

proc keep {net layer x0 y0 x1 y1} {
  global shapes count
  lappend shapes($net) [list $layer $x0 $y0 $x1 $y1]
  incr count($net,$layer)
}

# SUPPLY SHAPES
# A via counts with the outline of its boxes on each layer, so a cut array is judged as one shape.
foreach net {VDD VSS} {
  set shapes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers} {
          keep $net $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      array unset outline
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[info exists outline($layer)]} {
          set corners [lmap a $outline($layer) b $corners op {min min max max} {expr "${op}(\$a, \$b)"}]
        }
        set outline($layer) $corners
      }
      foreach layer [array names outline] {
        lassign $outline($layer) bx0 by0 bx1 by1
        keep $net $layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]
      }
    }
  }
}

# Supply pins of the hardened blocks, placed R0 or MY
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] ox oy
  set width [$master getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "supply_clearance: [$inst getName] is placed $orient"
  }
  foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        if {$orient eq "MY"} {
          keep $net $layer [expr {$ox + $width - [$box xMax]}] [expr {$oy + [$box yMin]}] \
            [expr {$ox + $width - [$box xMin]}] [expr {$oy + [$box yMax]}]
        } else {
          keep $net $layer [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] \
            [expr {$oy + [$box yMax]}]
        }
      }
    }
  }
}

# VSS BY TILE
foreach shape $shapes(VSS) {
  lassign $shape layer x0 y0 x1 y1
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      lappend vss($layer,$ix,$iy) $shape
    }
  }
}

# VDD AGAINST VSS
# Each pair is judged once, in the tile that holds the lower-left corner of their common window.
set reach [expr {round(0.1 * $dbu)}]
set violations {}
array set by_layer {}
foreach shape $shapes(VDD) {
  lassign $shape layer x0 y0 x1 y1
  set gap [spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}]]
  for {set ix [expr {($x0 - $reach) / $tile}]} {$ix <= ($x1 + $reach) / $tile} {incr ix} {
    for {set iy [expr {($y0 - $reach) / $tile}]} {$iy <= ($y1 + $reach) / $tile} {incr iy} {
      if {![info exists vss($layer,$ix,$iy)]} continue
      foreach other $vss($layer,$ix,$iy) {
        lassign $other - bx0 by0 bx1 by1
        if {max($x0 - $reach, $bx0) / $tile != $ix || max($y0 - $reach, $by0) / $tile != $iy} continue
        set need [expr {max($gap, [spacing $layer [expr {min($bx1 - $bx0, $by1 - $by0)}]])}]
        set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
        if {$dx * $dx + $dy * $dy < $need * $need} {
          incr by_layer($layer)
          lappend violations [format "%s VDD (%.3f %.3f %.3f %.3f) VSS (%.3f %.3f %.3f %.3f) %.3f um apart, %.3f asked" \
            $layer {*}[lmap value [list $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1] {expr {$value / double($dbu)}}] \
            [expr {sqrt($dx * $dx + $dy * $dy) / $dbu}] [expr {$need / double($dbu)}]]
        }
      }
    }
  }
}

# REPORT
foreach net {VDD VSS} {
  set line "Supply clearance: $net shapes"
  foreach layer $layers {
    if {[info exists count($net,$layer)]} {
      append line " $layer $count($net,$layer)"
    }
  }
  puts $line
}
if {[llength $violations]} {
  foreach violation [lrange $violations 0 19] {
    puts "  $violation"
  }
  puts "Supply clearance: FAIL, [llength $violations] VDD and VSS pairs within spacing\
    (by layer: [array get by_layer]) in $::env(SUPPLY_ODB)"
  exit 1
}
puts "Supply clearance: PASS, every VDD shape keeps its spacing to every VSS shape on M2 to M9 in $::env(SUPPLY_ODB)"
