# SUPPLY FEEDS OF THE TOP'S GRID
# Sourced on the top after its grid is built: by the supply patch on the routed top after its ECO
# (pdn_patch.tcl, make top-pdn) and by the IR trials (scripts/ir_trial.tcl). It joins places that
# the regular grid reaches only through thin metal (record Top IR trials, trials C to I):
# - Slice feeds. Sign-off's drop analysis draws a hardened slice's current from the centre of each of
#   its M5 supply pins (0.12 um wide), which lies 1.4 to 1.7 um from the nearest stack of its rail, so
#   that about 7 mV of the slices' 17 mV lay in that piece of M5. An M7 bar from the nearest M8 strap
#   of the pin's rail ends over the pin's centre, with a stack down to M5 there.
# - Band feeds. pdngen joins none of the die-edge bands' M5 straps to M8, since the other rail's band
#   strap on M6 lies where each stack would go, and the north band's VDD strap stops at the token
#   spans. M6 closes the gaps, and an M7 bar joins each band strap to the nearest M8 strap of its rail
#   at each of the rail's M5 straps and at stubs.
# - Stubs. In the token spans the bands have no M5 strap: single-cut stacks with an M5 wire join each
#   rail to its band strap wherever they keep their clearance to the signal wires.
# - Rail straps. Among the token ports' buffers, next to the core's edge, stubs find little room: an
#   M4 strap over each of the rails nearest the edge crosses each span between M5 straps of its rail.
# A bar is 0.544 um wide, the widest that M7 allows. The bars' cuts keep pdngen's pitch of 0.08 um,
# and clear the cut column of a stack that pdngen has already put at the same place.

namespace eval pdn_feeds {
  variable bar_width 0.544
  variable cut_pitch 0.08
  variable count 0
  # {layer x0 y0 x1 y1} in dbu of each shape added, cuts and via pads included
  variable shapes {}
  # Clearance of a stub's shapes to signal wires (um), over the layers' spacing for wires of up to
  # 0.032 um (0.018 um on M2 and M3, 0.024 to 0.032 um above); a rail's stubs every stub_pitch at
  # most, one track apart at least, and a bar to M8 at stubs every bar_pitch.
  variable clearance_m2 0.03
  variable clearance 0.05
  variable stub_pitch 0.5
  variable bar_pitch 4.0
  # Rails nearest the core's edge that get an M4 strap across each span, and its width
  variable rail_rows 4
  variable rail_strap_width 0.024
  # The stubs' own shapes, which keep their clearance by construction
  variable stub_shapes {}
}

proc pdn_feeds::add_box {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  lappend pdn_feeds::shapes [list $layer $x0 $y0 $x1 $y1]
}

proc pdn_feeds::add_via {swire via x y} {
  odb::dbSBox_create $swire $via $x $y STRIPE
  foreach box [$via getBoxes] {
    lappend pdn_feeds::shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
      [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}

proc pdn_feeds::um {value} {
  return [expr {round($value * [$::block getDbUnitsPerMicron])}]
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
  set spacing [expr {[um $pdn_feeds::cut_pitch] - $size_x}]
  $params setXCutSpacing $spacing
  $params setYCutSpacing [expr {[um $pdn_feeds::cut_pitch] - $size_y}]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set array_x [expr {$cols * $size_x + ($cols - 1) * $spacing}]
  set array_y [expr {$rows * $size_y + ($rows - 1) * ([um $pdn_feeds::cut_pitch] - $size_y)}]
  foreach {axis width array} [list X [um $bottom_x] $array_x Y [um $bottom_y] $array_y] {
    if {$width < $array} {
      error "pdn_feeds: pad of $width on $cut is narrower than its cuts ($array)"
    }
    $params set${axis}BottomEnclosure [expr {($width - $array) / 2}]
  }
  foreach {axis width array} [list X [um $top_x] $array_x Y [um $top_y] $array_y] {
    if {$width < $array} {
      error "pdn_feeds: pad of $width on $cut is narrower than its cuts ($array)"
    }
    $params set${axis}TopEnclosure [expr {($width - $array) / 2}]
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

# A bar on M7 centred on x, from the strap's far edge to the other end, with V7 cuts in the strap
# outside the centre column (which a stack of pdngen's may hold).
proc pdn_feeds::bar {swire strap x end} {
  variable bar_width
  variable count
  lassign $strap sx0 sy0 sx1 sy1
  set half [expr {[um $bar_width] / 2}]
  set y0 [expr {min($sy0, $end)}]
  set y1 [expr {max($sy1, $end)}]
  add_box $swire M7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
  set rows [rows_in [expr {($sy1 - $sy0) / double([$::block getDbUnitsPerMicron])}] 0.04]
  set side [via V7 $rows 3 0.224 [expr {($sy1 - $sy0) / double([$::block getDbUnitsPerMicron])}] 0.224 \
    [expr {($sy1 - $sy0) / double([$::block getDbUnitsPerMicron])}]]
  set offset [expr {[um 0.08] + [um 0.08]}]
  foreach dx [list -$offset $offset] {
    add_via $swire $side [expr {$x + $dx}] [expr {($sy0 + $sy1) / 2}]
  }
  incr count
}


# SIGNAL OCCUPANCY OF THE BANDS
# Signal wires and vias on M2 to M7 outside the slices' rows, in tiles of 2 um, so that a stub goes
# only where it leaves every signal wire its clearance. On an unrouted top the map is empty.
proc pdn_feeds::occupancy {} {
  variable occupied
  array unset occupied
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape yMin] >= $pdn_feeds::rows_y0 && [$shape yMax] <= $pdn_feeds::rows_y1} continue
        if {[$shape isVia]} {
          # Each of the via's own shapes, placed by its outline.
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set outline [$via getBBox]
          set dx [expr {[$shape xMin] - [$outline xMin]}]
          set dy [expr {[$shape yMin] - [$outline yMin]}]
          foreach box [$via getBoxes] {
            mark [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
              [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]
          }
        } else {
          mark [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

proc pdn_feeds::mark {layer x0 y0 x1 y1} {
  variable occupied
  set tile [um 2.0]
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      lappend occupied($layer,$ix,$iy) [list $x0 $y0 $x1 $y1]
    }
  }
}

# Whether a shape keeps the clearance to every marked one on its layer.
proc pdn_feeds::free {layer x0 y0 x1 y1} {
  variable occupied
  variable clearance
  variable clearance_m2
  set tile [um 2.0]
  set gap [um [expr {$layer in {M2 V2 M3} ? $clearance_m2 : $clearance}]]
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      if {![info exists occupied($layer,$ix,$iy)]} continue
      foreach box $occupied($layer,$ix,$iy) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 0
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

# STUBS IN THE TOKEN SPANS
# The token buses cross the bands on M5, where pdngen leaves no strap, so a band cell in a span hangs
# on its M1 and M2 rails up to 10 um from the nearest strap; the rows next to the die's edge hold the
# token ports' buffers. A stub joins one rail to its band strap on M6 with single cuts, as a signal
# wire would: the kit's VIA23, VIA34 and VIA45 at the rail, an M5 wire 0.024 um wide on an M5 track,
# and VIA56 at the strap. The token wires on M5 leave gaps of 0.36 um, where a stub of the band
# straps' width (0.12 um, with 0.072 um of spacing) seldom fits (record Top IR trials, trials D and
# E). Each rail gets a stub at least every stub_pitch along the span wherever all its shapes keep
# their clearance. Returns the x of stubs at least bar_pitch apart, for bars.
proc pdn_feeds::stubs {swire net band} {
  variable spans
  variable stub_pitch
  variable bar_pitch
  lassign $band bx0 by0 bx1 by1
  set south [expr {$by1 <= $pdn_feeds::rows_y0}]
  set rails {}
  foreach rail [straps $net M2] {
    lassign $rail rx0 ry0 rx1 ry1
    if {$south ? $ry1 > $pdn_feeds::rows_y0 : $ry0 < $pdn_feeds::rows_y1} continue
    lappend rails [expr {($ry0 + $ry1) / 2}]
  }
  if {![llength $rails]} {
    error "pdn_feeds: no $net rails in the band at [expr {$by0 / 1000.0}]"
  }
  set tech [ord::get_db_tech]
  set vias [dict create]
  foreach name {VIA23 VIA34 VIA45 VIA56} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      error "pdn_feeds: the kit has no via $name"
    }
    dict set vias $name $via
  }
  set grid [$::block findTrackGrid [$tech findLayer M5]]
  lassign [$grid getGridPatternX 0] track_origin track_count track_step
  set strap_y [expr {($by0 + $by1) / 2}]
  set placed {}
  foreach span $spans {
    lassign $span sx0 sx1
    foreach rail $rails {
      set next [expr {$sx0 + [um 0.3]}]
      set first [expr {$track_origin + $track_step * (($next - $track_origin) / $track_step + 1)}]
      for {set x $first} {$x <= $sx1 - [um 0.3]} {incr x $track_step} {
        if {$x < $next || $x - [um 0.3] < $bx0 || $x + [um 0.3] > $bx1} continue
        set y0 [expr {min($rail, $strap_y) - [um 0.027]}]
        set y1 [expr {max($rail, $strap_y) + [um 0.027]}]
        set shapes [list [list M5 [expr {$x - [um 0.012]}] $y0 [expr {$x + [um 0.012]}] $y1]]
        foreach name {VIA23 VIA34 VIA45} {
          lappend shapes {*}[via_shapes [dict get $vias $name] $x $rail]
        }
        lappend shapes {*}[via_shapes [dict get $vias VIA56] $x $strap_y]
        set ok 1
        foreach shape $shapes {
          if {![free {*}$shape]} {
            set ok 0
            dict incr pdn_feeds::blocked [lindex $shape 0]
            break
          }
        }
        if {!$ok} continue
        set before [llength $pdn_feeds::shapes]
        add_box $swire M5 [expr {$x - [um 0.012]}] $y0 [expr {$x + [um 0.012]}] $y1
        foreach name {VIA23 VIA34 VIA45} {
          add_via $swire [dict get $vias $name] $x $rail
        }
        add_via $swire [dict get $vias VIA56] $x $strap_y
        lappend pdn_feeds::stub_shapes {*}[lrange $pdn_feeds::shapes $before end]
        set pdn_feeds::shapes [lrange $pdn_feeds::shapes 0 [expr {$before - 1}]]
        # Later stubs, of either rail, keep their distance too.
        foreach shape $shapes {
          mark {*}$shape
        }
        lappend placed $x
        incr pdn_feeds::stub_count
        set next [expr {$x + [um $stub_pitch]}]
      }
    }
  }
  set bars {}
  foreach x [lsort -integer -unique $placed] {
    if {![llength $bars] || $x - [lindex $bars end] >= [um $bar_pitch]} {
      lappend bars $x
    }
  }
  return $bars
}

# RAIL STRAPS IN THE TOKEN SPANS
# Stubs find little room among the token ports' buffers in the rows next to the die's edge, where
# sign-off's drop was 22.8 mV on the VDD rail at 1.35 um with stubs alone (record Top IR trials,
# trial H). Each of the rail_rows rails nearest the core's edge therefore gets an M4 strap over it
# across each span, rail_strap_width wide, from the last M5 strap of its rail before the span to the
# first after it, where the band straps' own vias join it to M5. Along the span the kit's VIA23 and
# VIA34 join it to its rail wherever they keep their clearance.
proc pdn_feeds::rail_straps {swire net band} {
  variable spans
  variable rail_rows
  variable rail_strap_width
  lassign $band bx0 by0 bx1 by1
  set south [expr {$by1 <= $pdn_feeds::rows_y0}]
  set edge [expr {$south ? [[$::block getCoreArea] yMin] : [[$::block getCoreArea] yMax]}]
  set rails {}
  foreach rail [straps $net M2] {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    if {abs($y - $edge) > [um [expr {0.27 * $rail_rows + 0.01}]]} continue
    lappend rails $y
  }
  set tech [ord::get_db_tech]
  set v23 [$tech findVia VIA23]
  set v34 [$tech findVia VIA34]
  set half [expr {[um $rail_strap_width] / 2}]
  set m5 {}
  foreach strap [straps $net M5] {
    lassign $strap mx0 my0 mx1 my1
    lappend m5 [list [expr {($mx0 + $mx1) / 2}] $my0 $my1]
  }
  foreach rail $rails {
    foreach span $spans {
      lassign $span sx0 sx1
      set left ""
      set right ""
      foreach strap $m5 {
        lassign $strap x my0 my1
        if {$rail < $my0 || $rail > $my1} continue
        if {$x < $sx0 && ($left eq "" || $x > $left)} {
          set left $x
        }
        if {$x > $sx1 && ($right eq "" || $x < $right)} {
          set right $x
        }
      }
      if {$left eq "" || $right eq ""} continue
      add_box $swire M4 [expr {$left - [um 0.06]}] [expr {$rail - $half}] [expr {$right + [um 0.06]}] \
        [expr {$rail + $half}]
      mark M4 [expr {$left - [um 0.06]}] [expr {$rail - $half}] [expr {$right + [um 0.06]}] [expr {$rail + $half}]
      incr pdn_feeds::rail_strap_count
      for {set x [expr {$sx0 + [um 0.3]}]} {$x <= $sx1 - [um 0.3]} {incr x [um 0.024]} {
        set shapes [concat [via_shapes $v23 $x $rail] [via_shapes $v34 $x $rail]]
        set ok 1
        foreach shape $shapes {
          if {[lindex $shape 0] ne "M4" && ![free {*}$shape]} {
            set ok 0
            break
          }
        }
        if {!$ok} continue
        set before [llength $pdn_feeds::shapes]
        add_via $swire $v23 $x $rail
        add_via $swire $v34 $x $rail
        lappend pdn_feeds::stub_shapes {*}[lrange $pdn_feeds::shapes $before end]
        set pdn_feeds::shapes [lrange $pdn_feeds::shapes 0 [expr {$before - 1}]]
        foreach shape $shapes {
          mark {*}$shape
        }
        incr pdn_feeds::rail_joins
        incr x [um 0.24]
      }
    }
  }
}

# NETS BESIDE THE FEEDS
# On a routed top, the signal nets with a wire or via on M4 to M7 within spacing (um; 0.05 um on M4,
# where the rail straps are 0.024 um wide and 0.024 um of spacing holds) of a new shape on the same
# layer, which must route again. The stubs and rail joins keep their own clearance and are left out.
# A via counts with its whole outline on its metal and cut layers. Returns {nets by_layer}.
proc pdn_feeds::conflicting_nets {spacing} {
  variable shapes
  set tile [um 10.0]
  set layers {M4 M5 M6 M7 V4 V5 V6 V7}
  array set new {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    set gap [um [expr {$layer in {M4 V4} ? 0.05 : $spacing}]]
    set box [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    lassign $box gx0 gy0 gx1 gy1
    for {set ix [expr {$gx0 / $tile}]} {$ix <= $gx1 / $tile} {incr ix} {
      for {set iy [expr {$gy0 / $tile}]} {$iy <= $gy1 / $tile} {incr iy} {
        lappend new($layer,$ix,$iy) $box
      }
    }
  }
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set conflicts {}
  set by_layer [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set cut [[$via getBottomLayer] getUpperLayer]
          set names [list [[$via getBottomLayer] getName] [$cut getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach layer $names {
          if {$layer ni $layers} continue
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          for {set ix [expr {$x0 / $tile}]} {!$hit && $ix <= $x1 / $tile} {incr ix} {
            for {set iy [expr {$y0 / $tile}]} {!$hit && $iy <= $y1 / $tile} {incr iy} {
              if {![info exists new($layer,$ix,$iy)]} continue
              foreach box $new($layer,$ix,$iy) {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                  set hit 1
                  dict incr by_layer $layer
                  break
                }
              }
            }
          }
          if {$hit} break
        }
      }
    }
    if {$hit} {
      lappend conflicts $net
    }
  }
  return [list $conflicts $by_layer]
}

set ::block [ord::get_db_block]
set block $::block
set pdn_feeds::count 0
set pdn_feeds::slice_feeds 0
set pdn_feeds::band_feeds 0
set pdn_feeds::shapes {}
set pdn_feeds::stub_count 0
set pdn_feeds::stub_shapes {}
set pdn_feeds::rail_strap_count 0
set pdn_feeds::rail_joins 0
set pdn_feeds::blocked [dict create]
set pdn_feeds::band_gaps 0
set pdn_feeds::rows_y0 [[$block getDieArea] yMax]
set pdn_feeds::rows_y1 [[$block getDieArea] yMin]
set pdn_feeds::spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpi_slice"} continue
  set pdn_feeds::rows_y0 [expr {min($pdn_feeds::rows_y0, [[$inst getBBox] yMin])}]
  set pdn_feeds::rows_y1 [expr {max($pdn_feeds::rows_y1, [[$inst getBBox] yMax])}]
  set token_x0 [[$block getDieArea] xMax]
  set token_x1 [[$block getDieArea] xMin]
  foreach iterm [$inst getITerms] {
    if {![string match "tok_*" [[$iterm getMTerm] getName]]} continue
    set token_x0 [expr {min($token_x0, [[$iterm getBBox] xMin])}]
    set token_x1 [expr {max($token_x1, [[$iterm getBBox] xMax])}]
  }
  if {$token_x0 < $token_x1} {
    lappend pdn_feeds::spans [list [expr {$token_x0 - [pdn_feeds::um 1.0]}] [expr {$token_x1 + [pdn_feeds::um 1.0]}]]
  }
}
set pdn_feeds::spans [lsort -unique $pdn_feeds::spans]
pdn_feeds::occupancy
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m8 [pdn_feeds::straps $net M8]
  if {![llength $m8]} {
    error "pdn_feeds: $net_name has no M8 straps"
  }

  # SLICE FEEDS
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
        pdn_feeds::bar $swire $strap $x $end
        pdn_feeds::add_via $swire $node_v5 $x $y
        pdn_feeds::add_via $swire $node_v6 $x $y
        incr pdn_feeds::slice_feeds
      }
    }
  }

  # BAND FEEDS
  # A band strap is a long M6 wire outside the slices' rows. Where pdngen left gaps in one (the north
  # band's VDD strap stops at the token spans), M6 closes them. A bar then joins the strap to the
  # nearest M8 strap of its rail at each of the rail's M5 straps that ends on it, and at each stub.
  # pdngen joins none of the bands' M5 straps to M8, not even under an M8 strap of their own rail,
  # since the other rail's band strap lies in the way of a stack.
  set m5 [pdn_feeds::straps $net M5]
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
        pdn_feeds::add_box $swire M6 [lindex $left 2] $by0 $bx0 $by1
        incr pdn_feeds::band_gaps
      }
      lset joined $last 2 [expr {max([lindex $left 2], $bx1)}]
    } else {
      lappend joined $band
    }
  }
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
    foreach x [pdn_feeds::stubs $swire $net $band] {
      lappend places $x
    }
    pdn_feeds::rail_straps $swire $net $band
    foreach x $places {
      set strap [pdn_feeds::nearest_m8 $m8 $x $y]
      if {$strap eq ""} continue
      lassign $strap sx0 sy0 sx1 sy1
      set end [expr {$y < ($sy0 + $sy1) / 2 ? $by0 : $by1}]
      pdn_feeds::bar $swire $strap $x $end
      pdn_feeds::add_via $swire $band_v6 $x $y
      incr pdn_feeds::band_feeds
    }
  }
}
utl::info FLW 950 "Supply feeds: $pdn_feeds::slice_feeds to slice pins, $pdn_feeds::band_feeds to band straps,\
  $pdn_feeds::stub_count stubs in the token spans,\
  $pdn_feeds::rail_strap_count rail straps with $pdn_feeds::rail_joins joins, $pdn_feeds::band_gaps gaps closed;\
  stub places blocked, by the first layer without clearance: $pdn_feeds::blocked; token spans: $pdn_feeds::spans."
