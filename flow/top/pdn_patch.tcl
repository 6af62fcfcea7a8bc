# SUPPLY FEEDS ON THE ROUTED TOP
# Adds the feeds of pdn_feeds.tcl to a routed top (ECO_BASE/6_final.odb) without building its grid
# again. Every signal net with a wire or via on M4 to M7 within PDN_PATCH_SPACING (0.15 um; 0.05 um
# on M4) of a new shape on the same layer loses its wires and routes again in place; the stubs and rail joins keep
# their own clearance and touch no net. The result is written as this variant's 6_1_fill.odb with
# the base's SDC. Cells do not change, so timing moves only with those nets' wires.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_BASE TOP_FLOW} {
  if {![info exists ::env($name)]} {
    error "pdn_patch: $name is not set"
  }
}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(TOP_FLOW)/pdn_feeds.tcl

# New shapes by layer, grown by the spacing kept to signal wires, in tiles of 10 um. The stubs in the
# token spans are left out: they keep their own clearance (pdn_feeds::stub_shapes).
set spacing [expr {round(([info exists ::env(PDN_PATCH_SPACING)] ? $::env(PDN_PATCH_SPACING) : 0.15) * $dbu)}]
set tile [expr {10 * $dbu}]
set layers {M4 M5 M6 M7 V4 V5 V6 V7}
foreach shape $pdn_feeds::shapes {
  lassign $shape layer x0 y0 x1 y1
  if {$layer ni $layers} continue
  # The M4 rail straps are 0.024 um wide, where 0.024 um of spacing holds.
  set gap [expr {$layer in {M4 V4} ? round(0.05 * $dbu) : $spacing}]
  set box [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
  lassign $box gx0 gy0 gx1 gy1
  for {set ix [expr {$gx0 / $tile}]} {$ix <= $gx1 / $tile} {incr ix} {
    for {set iy [expr {$gy0 / $tile}]} {$iy <= $gy1 / $tile} {incr iy} {
      lappend new($layer,$ix,$iy) $box
    }
  }
}
puts "PDN patch: [llength $pdn_feeds::shapes] new supply shapes"

proc overlaps {layer x0 y0 x1 y1} {
  for {set ix [expr {$x0 / $::tile}]} {$ix <= $x1 / $::tile} {incr ix} {
    for {set iy [expr {$y0 / $::tile}]} {$iy <= $y1 / $::tile} {incr iy} {
      if {![info exists ::new($layer,$ix,$iy)]} continue
      foreach box $::new($layer,$ix,$iy) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Signal nets near a new shape
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set conflicts {}
set by_layer [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $itr begin $wire
  while {!$hit && [$itr getNextPath $path]} {
    while {!$hit && [$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        # A via counts with its whole outline on its metal and cut layers.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        set cut [[$via getBottomLayer] getUpperLayer]
        lappend boxes [list [$cut getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer in $layers && [overlaps $layer $x0 $y0 $x1 $y1]} {
          set hit 1
          dict incr by_layer $layer
          break
        }
      }
    }
  }
  if {$hit} {
    lappend conflicts $net
  }
}
puts "PDN patch: [llength $conflicts] signal nets within [expr {$spacing / double($dbu)}] um of a new shape\
  (by the first layer met: $by_layer)"

# With PDN_PATCH_COUNT set, the session stops here, having counted.
if {[info exists ::env(PDN_PATCH_COUNT)]} {
  exit 0
}
global_route -start_incremental
foreach net $conflicts {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pdn_patch.rpt
source $::env(PROJECT_DIR)/flow/common/route_retry.tcl
if {[route_retry::route_with_retries $block [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]]} {
  error "The supply patch's route stopped."
}
if {![design_is_routed]} {
  error "The supply patch left unrouted nets."
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
