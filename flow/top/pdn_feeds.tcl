# Every feed is checked against the other rail's supply shapes before it is added, on each of its
# layers and cut layers, and is left out where it would come within that layer's spacing. Shapes of
# the rail that is built first (VDD) therefore take precedence.

namespace eval pdn_feeds {
  variable bar_width 0.544        ;# widest M7 that the deck allows
  variable cut_pitch 0.08
  variable span_margin 1.0        ;# beyond the outer token pins, as the M5 keep-outs
  variable stub_gap 0.3           ;# narrowest gap between token tracks that takes a pair of stubs
  variable tile 5.0
  variable cut_spacing 0.045      ;# V7.S of the kit's deck, between cuts of either rail
}

proc pdn_feeds::um {value} {
  return [expr {round($value * [$::block getDbUnitsPerMicron])}]
}

# CLEARANCE TO THE OTHER RAIL
# The LEF58 spacing tables of V3 to V6 are not read by getSpacing, which returns 0 there; their
# default of 0.034 um stands in.
proc pdn_feeds::spacing {layer width} {
  variable spacing_of
  if {![info exists spacing_of($layer,$width)]} {
    set value [[[ord::get_db_tech] findLayer $layer] getSpacing $width]
    if {$value == 0} {
      set value [um 0.034]
    }
    set spacing_of($layer,$width) $value
  }
  return $spacing_of($layer,$width)
}

proc pdn_feeds::index {net layer x0 y0 x1 y1} {
  variable grid
  variable tile
  set step [um $tile]
  for {set ix [expr {$x0 / $step}]} {$ix <= $x1 / $step} {incr ix} {
    for {set iy [expr {$y0 / $step}]} {$iy <= $y1 / $step} {incr iy} {
      lappend grid($net,$layer,$ix,$iy) [list $x0 $y0 $x1 $y1]
    }
  }
}

# Whether every shape {layer x0 y0 x1 y1} keeps its spacing to the other rail's shapes.
proc pdn_feeds::clear {net shapes} {
  variable grid
  variable tile
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set step [um $tile]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set gap [spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}]]
    set reach [um 0.1]
    for {set ix [expr {($x0 - $reach) / $step}]} {$ix <= ($x1 + $reach) / $step} {incr ix} {
      for {set iy [expr {($y0 - $reach) / $step}]} {$iy <= ($y1 + $reach) / $step} {incr iy} {
        if {![info exists grid($other,$layer,$ix,$iy)]} continue
        foreach box $grid($other,$layer,$ix,$iy) {
          lassign $box bx0 by0 bx1 by1
          set need [expr {max($gap, [spacing $layer [expr {min($bx1 - $bx0, $by1 - $by0)}]])}]
          set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
          set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
          if {$dx * $dx + $dy * $dy < $need * $need} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# The shapes {layer x0 y0 x1 y1} of a via placed at x y.
proc pdn_feeds::via_shapes {via x y} {
  set found {}
  foreach box [$via getBoxes] {
    lappend found [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $found
}

# Whether the V7 cuts of a via at x y keep the cut spacing to every V7 shape of both rails.
proc pdn_feeds::cuts_clear {via x y} {
  variable grid
  variable tile
  variable cut_spacing
  set step [um $tile]
  set need [um $cut_spacing]
  foreach shape [via_shapes $via $x $y] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "V7"} continue
    foreach net {VDD VSS} {
      for {set ix [expr {($x0 - $need) / $step}]} {$ix <= ($x1 + $need) / $step} {incr ix} {
        for {set iy [expr {($y0 - $need) / $step}]} {$iy <= ($y1 + $need) / $step} {incr iy} {
          if {![info exists grid($net,V7,$ix,$iy)]} continue
          foreach box $grid($net,V7,$ix,$iy) {
            lassign $box bx0 by0 bx1 by1
            set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
            set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
            if {$dx * $dx + $dy * $dy < $need * $need} {
              return 0
            }
          }
        }
      }
    }
  }
  return 1
}

# A feed is a list of items {box LAYER x0 y0 x1 y1}, {via VIA x y} and {side VIA x y}. It is added
# whole, or not at all when one of its shapes lacks clearance to the other rail. A side via whose
# cuts would come within the cut spacing of a V7 cut already there is left out: that cut belongs to a
# stack of pdngen's under the bar, which joins the bar to its strap in its place.
proc pdn_feeds::add {swire net items} {
  set kept {}
  foreach item $items {
    if {[lindex $item 0] ne "side"} {
      lappend kept $item
    } elseif {[cuts_clear {*}[lrange $item 1 end]]} {
      lappend kept [lreplace $item 0 0 via]
    } else {
      incr pdn_feeds::side_vias_left_out
    }
  }
  set items $kept
  set shapes {}
  foreach item $items {
    if {[lindex $item 0] eq "box"} {
      lappend shapes [lrange $item 1 end]
    } else {
      lappend shapes {*}[via_shapes {*}[lrange $item 1 end]]
    }
  }
  if {![clear $net $shapes]} {
    return 0
  }
  set tech [ord::get_db_tech]
  foreach item $items {
    if {[lindex $item 0] eq "box"} {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    } else {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  foreach shape $shapes {
    index $net {*}$shape
  }
  return 1
}

# A via of the given cut layer with rows x cols cuts at pdngen's pitch, enclosed by pads of the given
# widths (um) on the layers below and above; one definition for each shape.
proc pdn_feeds::via {cut rows cols bottom_x bottom_y top_x top_y} {
  set name [format "feed_%s_%dx%d_%d_%d_%d_%d" $cut $rows $cols [um $bottom_x] [um $bottom_y] [um $top_x] \
    [um $top_y]]
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set template ""
  foreach candidate [$::block getVias] {
    if {![$candidate hasParams]} continue
    set params [$candidate getViaParams]
    # Single cuts only: pdngen also makes bar cuts (0.032 by 0.288 um).
    if {[[$params getCutLayer] getName] eq $cut && ![string match feed_* [$candidate getName]]
        && [$params getXCutSize] <= [um 0.032] && [$params getYCutSize] <= [um 0.032]} {
      set template $candidate
      break
    }
  }
  if {$template eq ""} {
    error "pdn_feeds: pdngen made no via on $cut to copy"
  }
  set params [$template getViaParams]
  set size_x [$params getXCutSize]
  set size_y [$params getYCutSize]
  set spacing_x [expr {[um $pdn_feeds::cut_pitch] - $size_x}]
  set spacing_y [expr {[um $pdn_feeds::cut_pitch] - $size_y}]
  $params setXCutSpacing $spacing_x
  $params setYCutSpacing $spacing_y
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set array_x [expr {$cols * $size_x + ($cols - 1) * $spacing_x}]
  set array_y [expr {$rows * $size_y + ($rows - 1) * $spacing_y}]
  foreach {side axis width array} [list Bottom X [um $bottom_x] $array_x Bottom Y [um $bottom_y] $array_y \
      Top X [um $top_x] $array_x Top Y [um $top_y] $array_y] {
    if {$width < $array} {
      error "pdn_feeds: pad of $width on $cut is narrower than its cuts ($array)"
    }
    $params set${axis}${side}Enclosure [expr {($width - $array) / 2}]
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  return $via
}

# Rows of cuts that fit a pad of the given height (um) with the given enclosure at each end.
proc pdn_feeds::rows_in {height enclosure} {
  return [expr {int(floor(($height - 2 * $enclosure + $pdn_feeds::cut_pitch - 0.032) / $pdn_feeds::cut_pitch + 1e-6))}]
}

# {x0 y0 x1 y1} in dbu of the net's own wires on a layer
proc pdn_feeds::straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
      lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $found
}

# The M8 strap of the net that runs over x and lies nearest y, as {x0 y0 x1 y1}.
proc pdn_feeds::nearest_m8 {m8 x y} {
  set best ""
  set best_distance 0
  foreach strap $m8 {
    lassign $strap x0 y0 x1 y1
    if {$x - [um 0.3] < $x0 || $x + [um 0.3] > $x1} continue
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $strap
      set best_distance $distance
    }
  }
  return $best
}

# Items of an M7 bar centred on x, from the strap's far edge to the other end, with V7 cuts in the
# strap on both sides of the centre column, which a stack of pdngen's may hold.
proc pdn_feeds::bar {strap x end} {
  variable bar_width
  lassign $strap sx0 sy0 sx1 sy1
  set half [expr {[um $bar_width] / 2}]
  set height [expr {($sy1 - $sy0) / double([$::block getDbUnitsPerMicron])}]
  set side [via V7 [rows_in $height 0.04] 3 0.224 $height 0.224 $height]
  set offset [um 0.16]
  return [list [list box M7 [expr {$x - $half}] [expr {min($sy0, $end)}] [expr {$x + $half}] [expr {max($sy1, $end)}]] \
    [list side $side [expr {$x - $offset}] [expr {($sy0 + $sy1) / 2}]] \
    [list side $side [expr {$x + $offset}] [expr {($sy0 + $sy1) / 2}]]]
}

# y of the net's M2 rails in a band, which lies wholly south or north of the slices' rows
proc pdn_feeds::band_rails {net band} {
  lassign $band bx0 by0 bx1 by1
  set south [expr {$by1 <= $pdn_feeds::rows_y0}]
  set rails {}
  foreach rail [straps $net M2] {
    lassign $rail rx0 ry0 rx1 ry1
    if {$south ? $ry1 > $pdn_feeds::rows_y0 : $ry0 < $pdn_feeds::rows_y1} continue
    lappend rails [expr {($ry0 + $ry1) / 2}]
  }
  if {![llength $rails]} {
    error "pdn_feeds: no [$net getName] rails in the band at [expr {$by0 / 1000.0}]"
  }
  return [lsort -integer $rails]
}

# STUB PLACES IN THE TOKEN SPANS
# The token buses cross the bands on M5 straight over their pins, which lie on every second M5 track
# in groups, with gaps of 0.384 or 0.48 um between groups. Each gap, and the margin at each end of a
# span, takes one VDD and one VSS stub on the M5 tracks either side of its middle, so that every
# token track and its neighbours stay free. Returns {x_vdd x_vss} pairs in dbu.
proc pdn_feeds::stub_places {span} {
  variable stub_gap
  lassign $span x0 x1 pins
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set places {}
  set edges [concat [list $x0] $pins [list $x1]]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right - $left < [um $stub_gap]} continue
    set middle [expr {$origin + $step * round(($left + $right) / 2.0 / $step - $origin / double($step))}]
    lappend places [list [expr {$middle - $step}] [expr {$middle + $step}]]
  }
  return $places
}

# STUBS
# A stub is an M5 wire of the track width from the band strap of its rail across every rail of the
# band, with the kit's VIA23, VIA34 and VIA45 on each rail of its own net and VIA56 on the strap.
# Because a stub meets every rail of its net at most about 2.7 um apart, the rows of the token ports'
# buffers next to the die's edge need no M4 strap over their rails.
proc pdn_feeds::stub {swire net x band} {
  set tech [ord::get_db_tech]
  lassign $band bx0 by0 bx1 by1
  set strap_y [expr {($by0 + $by1) / 2}]
  set rails [band_rails $net $band]
  set y0 [expr {min([lindex $rails 0], $strap_y) - [um 0.027]}]
  set y1 [expr {max([lindex $rails end], $strap_y) + [um 0.027]}]
  set items [list [list box M5 [expr {$x - [um 0.012]}] $y0 [expr {$x + [um 0.012]}] $y1]]
  foreach rail $rails {
    foreach name {VIA23 VIA34 VIA45} {
      lappend items [list via [$tech findVia $name] $x $rail]
    }
  }
  lappend items [list via [$tech findVia VIA56] $x $strap_y]
  return [add $swire [$net getName] $items]
}

set ::block [ord::get_db_block]
set block $::block
set pdn_feeds::slice_feeds 0
set pdn_feeds::band_feeds 0
set pdn_feeds::stub_count 0
set pdn_feeds::band_gaps 0
set pdn_feeds::side_vias_left_out 0
array unset pdn_feeds::dropped
array set pdn_feeds::dropped {slice_feed 0 band_feed 0 stub 0}
array unset pdn_feeds::grid

# SLICE ROWS AND TOKEN SPANS
set pdn_feeds::rows_y0 [[$block getDieArea] yMax]
set pdn_feeds::rows_y1 [[$block getDieArea] yMin]
set pdn_feeds::spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpi_slice"} continue
  set pdn_feeds::rows_y0 [expr {min($pdn_feeds::rows_y0, [[$inst getBBox] yMin])}]
  set pdn_feeds::rows_y1 [expr {max($pdn_feeds::rows_y1, [[$inst getBBox] yMax])}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match "tok_*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {![llength $pins]} {
    error "pdn_feeds: [$inst getName] has no token pins"
  }
  set pins [lsort -integer -unique $pins]
  set margin [expr {[pdn_feeds::um $pdn_feeds::span_margin] + [pdn_feeds::um 0.012]}]
  lappend pdn_feeds::spans [list [expr {[lindex $pins 0] - $margin}] [expr {[lindex $pins end] + $margin}] $pins]
}
set pdn_feeds::spans [lsort -unique $pdn_feeds::spans]

# SUPPLY SHAPES OF THE GRID
# Each via is taken as the outline of its boxes on each of its layers.
set feed_layers {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $feed_layers} {
          pdn_feeds::index $net_name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] vx vy
      array unset outline
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $feed_layers} continue
        set corners [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] \
          [expr {$vy + [$box yMax]}]]
        if {[info exists outline($layer)]} {
          lassign $outline($layer) ox0 oy0 ox1 oy1
          lassign $corners cx0 cy0 cx1 cy1
          set corners [list [expr {min($ox0, $cx0)}] [expr {min($oy0, $cy0)}] [expr {max($ox1, $cx1)}] \
            [expr {max($oy1, $cy1)}]]
        }
        set outline($layer) $corners
      }
      foreach layer [array names outline] {
        pdn_feeds::index $net_name $layer {*}$outline($layer)
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpi_slice"} continue
  lassign [$inst getLocation] ox oy
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $feed_layers} continue
        if {$mirrored} {
          set x0 [expr {$ox + $width - [$box xMax]}]
          set x1 [expr {$ox + $width - [$box xMin]}]
        } else {
          set x0 [expr {$ox + [$box xMin]}]
          set x1 [expr {$ox + [$box xMax]}]
        }
        pdn_feeds::index $net_name $layer $x0 [expr {$oy + [$box yMin]}] $x1 [expr {$oy + [$box yMax]}]
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m8 [pdn_feeds::straps $net M8]
  if {![llength $m8]} {
    error "pdn_feeds: $net_name has no M8 straps"
  }

  # SLICE FEEDS
  # Sign-off draws a slice's current from the centre of each of its M5 supply pins, 1.4 to 1.7 um from
  # pdngen's nearest stack of that rail. An M7 bar from the nearest M8 strap of the pin's rail ends
  # over the centre, with a stack down to the pin.
  set node_v5 [pdn_feeds::via V5 6 1 0.12 0.454 0.544 0.454]
  set node_v6 [pdn_feeds::via V6 6 7 0.544 0.454 0.544 0.454]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fpi_slice"} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "pdn_feeds: [$inst getName] is placed $orient"
    }
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        if {$orient eq "R0"} {
          set x [expr {$ox + ([$box xMin] + [$box xMax]) / 2}]
        } else {
          set x [expr {$ox + $width - ([$box xMin] + [$box xMax]) / 2}]
        }
        set y [expr {$oy + ([$box yMin] + [$box yMax]) / 2}]
        set strap [pdn_feeds::nearest_m8 $m8 $x $y]
        if {$strap eq ""} {
          error "pdn_feeds: no $net_name strap on M8 over [$inst getName] at x [expr {$x / 1000.0}]"
        }
        lassign $strap sx0 sy0 sx1 sy1
        # A centre under the strap already has pdngen's stack.
        if {$y > $sy0 && $y < $sy1} continue
        set end [expr {$y < $sy0 ? $y - [pdn_feeds::um 0.227] : $y + [pdn_feeds::um 0.227]}]
        set items [pdn_feeds::bar $strap $x $end]
        lappend items [list via $node_v5 $x $y] [list via $node_v6 $x $y]
        if {[pdn_feeds::add $swire $net_name $items]} {
          incr pdn_feeds::slice_feeds
        } else {
          incr pdn_feeds::dropped(slice_feed)
        }
      }
    }
  }

  # BAND STRAPS
  # pdngen stops the north band's VDD strap at the token spans, where it finds no M5 strap to land
  # on. M6 closes the gaps between pieces at one height.
  set bands {}
  foreach band [pdn_feeds::straps $net M6] {
    lassign $band bx0 by0 bx1 by1
    if {$bx1 - $bx0 < [pdn_feeds::um 5.0] || ($by0 >= $pdn_feeds::rows_y0 && $by1 <= $pdn_feeds::rows_y1)} continue
    lappend bands $band
  }
  set joined {}
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band bx0 by0 bx1 by1
    set last [lsearch -exact -index 1 $joined $by0]
    if {$last >= 0 && [lindex $joined $last 3] == $by1} {
      set left [lindex $joined $last]
      if {[lindex $left 2] < $bx0} {
        if {![pdn_feeds::add $swire $net_name [list [list box M6 [lindex $left 2] $by0 $bx0 $by1]]]} {
          error "pdn_feeds: the $net_name band strap at y [expr {$by0 / 1000.0}] cannot be closed"
        }
        incr pdn_feeds::band_gaps
      }
      lset joined $last 2 [expr {max([lindex $left 2], $bx1)}]
    } else {
      lappend joined $band
    }
  }

  # BAND FEEDS
  # pdngen joins none of the bands' M5 straps to M8, since the other rail's band strap lies where each
  # stack would go. A bar joins the band strap to the nearest M8 strap of its rail at each M5 strap of
  # the rail that ends on it. In the token spans, stubs take the place of the M5 straps, and every
  # second pair carries a bar of this rail.
  set m5 [pdn_feeds::straps $net M5]
  set first_pair [expr {$net_name eq "VDD" ? 0 : 1}]
  foreach band $joined {
    lassign $band bx0 by0 bx1 by1
    set band_height [expr {($by1 - $by0) / double([$block getDbUnitsPerMicron])}]
    set band_v6 [pdn_feeds::via V6 [pdn_feeds::rows_in $band_height 0.011] 7 0.544 $band_height 0.544 $band_height]
    set y [expr {($by0 + $by1) / 2}]
    set places {}
    foreach strap5 $m5 {
      lassign $strap5 mx0 my0 mx1 my1
      set x [expr {($mx0 + $mx1) / 2}]
      if {$x - [pdn_feeds::um 0.3] < $bx0 || $x + [pdn_feeds::um 0.3] > $bx1} continue
      if {$my1 < $by0 || $my0 > $by1} continue
      lappend places $x
    }
    foreach span $pdn_feeds::spans {
      set pair -1
      foreach stub_pair [pdn_feeds::stub_places $span] {
        incr pair
        set x [lindex $stub_pair [expr {$net_name eq "VDD" ? 0 : 1}]]
        if {$x - [pdn_feeds::um 0.3] < $bx0 || $x + [pdn_feeds::um 0.3] > $bx1} continue
        if {![pdn_feeds::stub $swire $net $x $band]} {
          incr pdn_feeds::dropped(stub)
          continue
        }
        incr pdn_feeds::stub_count
        if {$pair % 2 == $first_pair} {
          lappend places $x
        }
      }
    }
    foreach x $places {
      set strap [pdn_feeds::nearest_m8 $m8 $x $y]
      if {$strap eq ""} continue
      lassign $strap sx0 sy0 sx1 sy1
      set end [expr {$y < ($sy0 + $sy1) / 2 ? $by0 : $by1}]
      set items [pdn_feeds::bar $strap $x $end]
      lappend items [list via $band_v6 $x $y]
      if {[pdn_feeds::add $swire $net_name $items]} {
        incr pdn_feeds::band_feeds
      } else {
        incr pdn_feeds::dropped(band_feed)
      }
    }
  }
}
utl::info FLW 950 "Supply feeds: $pdn_feeds::slice_feeds to slice pins, $pdn_feeds::band_feeds to band straps,\
  $pdn_feeds::stub_count stubs in [llength $pdn_feeds::spans] token spans,\
  $pdn_feeds::band_gaps band gaps closed, $pdn_feeds::side_vias_left_out side vias left out beside pdngen's stacks;\
  left out for clearance: [array get pdn_feeds::dropped]."
