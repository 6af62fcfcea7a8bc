# SUPPLY FEEDS: CLEARANCE BETWEEN THE RAILS' BARS
# pdn_feeds.tcl puts a band bar at stubs every 4 um without regard to the other rail's bars, and in
# the top's ECO stage 0.544 um bars of VSS at stubs overlapped VDD bars on M7 in the token spans of
# both bands, which shorted the rails (sign-off's lvs check, record Top ECO and supply patch). This
# stage reads the ECO's result (ECO_BASE/6_final.odb) and takes out each VSS bar that comes within
# CLEARANCE of a VDD shape on M7, with the feed vias inside it (its V7 cuts to M8 and its V6 cuts to
# the band strap). It then checks every layer from M3 to M7 and their cuts for a VDD shape within
# the clearance (0.03 um on M3 and V3) of a VSS shape, fails on any, applies the wire edits of
# CLEAR_WIRE_EDITS, and writes this variant's 6_1_fill.odb with the base's SDC.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_BASE} {
  if {![info exists ::env($name)]} {
    error "feeds_clear: $name is not set"
  }
}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.05 * $dbu)}]
set tile [expr {5 * $dbu}]
set layers {M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}

# {layer x0 y0 x1 y1 sbox} of each of a supply net's shapes, via shapes by their own boxes
proc supply_boxes {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set outline [$via getBBox]
        set dx [expr {[$sbox xMin] - [$outline xMin]}]
        set dy [expr {[$sbox yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
          lappend found [list [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
            [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}] $sbox]
        }
      } else {
        lappend found [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $sbox]
      }
    }
  }
  return $found
}

# The VDD shapes on the checked layers, in tiles
proc index_vdd {} {
  global vdd tile layers
  array unset vdd
  foreach box [supply_boxes VDD] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
      for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
        lappend vdd($layer,$ix,$iy) [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

# The stubs keep 0.03 um from each other on M3 and V3, as from signal wires (pdn_feeds.tcl).
proc near_vdd {layer x0 y0 x1 y1} {
  global vdd tile clearance dbu
  set gap [expr {$layer in {M3 V3} ? round(0.03 * $dbu) : $clearance}]
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      if {![info exists vdd($layer,$ix,$iy)]} continue
      foreach box $vdd($layer,$ix,$iy) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

index_vdd
set bar_width [expr {round(0.544 * $dbu)}]
set bars {}
foreach box [supply_boxes VSS] {
  lassign $box layer x0 y0 x1 y1 sbox
  if {$layer ne "M7" || [$sbox isVia] || $x1 - $x0 != $bar_width} continue
  if {[near_vdd M7 $x0 $y0 $x1 $y1]} {
    lappend bars [list $x0 $y0 $x1 $y1 $sbox]
  }
}
set removed 0
set removed_vias 0
foreach bar $bars {
  lassign $bar x0 y0 x1 y1 sbox
  foreach swire [[$block findNet VSS] getSWires] {
    foreach other [$swire getWires] {
      if {![$other isVia]} continue
      set via [$other getBlockVia]
      if {$via eq "NULL" || ![string match feed_V6_* [$via getName]] && ![string match feed_V7_* [$via getName]]} continue
      set cx [expr {([$other xMin] + [$other xMax]) / 2}]
      set cy [expr {([$other yMin] + [$other yMax]) / 2}]
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        odb::dbSBox_destroy $other
        incr removed_vias
      }
    }
  }
  odb::dbSBox_destroy $sbox
  incr removed
}
puts "Feeds clear: $removed VSS bars within [expr {$clearance / double($dbu)}] um of VDD on M7 taken out, with $removed_vias vias"

# Every checked layer, once more
index_vdd
set left {}
foreach box [supply_boxes VSS] {
  lassign $box layer x0 y0 x1 y1
  if {$layer ni $layers} continue
  if {[near_vdd $layer $x0 $y0 $x1 $y1]} {
    lappend left [format "%s (%.3f %.3f %.3f %.3f)" $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
if {[llength $left]} {
  error "feeds_clear: [llength $left] VSS shapes within the clearance of VDD: [lrange $left 0 9]"
}
puts "Feeds clear: no VSS shape within [expr {$clearance / double($dbu)}] um of VDD on M3 to M7"

# CLEAR_WIRE_EDITS names a file of edits to signal nets' routes (flow/common/wire_edit.tcl). The
# ECO's route left a VIA67 of clknet_0_htree_spine2 0.021 um from htree_centre (0.16 um wide, which
# asks 0.072 um on M7), where the router's own last check found nothing and sign-off's routing check
# found the marker. A route in place of that net and the two nets whose new wires had taken its
# straight path was stopped after its first iteration (539 markers, about 20 minutes an iteration);
# the edit gives the net back the base layout's route for that step instead.
if {![info exists ::env(CLEAR_WIRE_EDITS)] || $::env(CLEAR_WIRE_EDITS) eq ""} {
  error "feeds_clear: CLEAR_WIRE_EDITS is not set"
}
source $::env(PROJECT_DIR)/flow/common/wire_edit.tcl
wire_edit::apply $block $::env(CLEAR_WIRE_EDITS) $::env(RESULTS_DIR)/wire_edit_scratch.def
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
