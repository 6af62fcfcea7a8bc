# The clock enters at the south end of the spine's centre line. A trunk runs up that line to the die's centre,
# splits north and south, splits again at each pair of rows and ends at four row points, one at the
# mid-height of each row of slices. Each row point drives the clock pins of its two slices, which face
# each other across the strip at the same distance, and a spine tap that feeds the spine's registers of
# that quarter. Every buffer of the tree stands on the centre line, in the strip. The tree builder then
# builds only below the spine taps, so the H-tree itself is not buffered again.
# Every buffer is SLVT. The spine tap and every buffer below it are the slices' own tree cells (BUFx8,
# BUFx12f and BUFx16f), so that the spine's branches scale from SS to FF as the slices' trees do, and
# the nodes' SLVT takes about 45 ps off the insertion at SS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set centre_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set rows 4
for {set row 0} {$row < $rows} {incr row} {
  foreach column {w e} {
    set pin [[$block findInst u_slice_$column$row] findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "u_slice_$column$row/clk is not on the clock port's net"
    }
    set box [$pin getBBox]
    set slice_pin($column$row) $pin
    set pin_y($column) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$pin_y(w) != $pin_y(e)} {
    error "the clock pins of row $row are not at one height"
  }
  set row_y($row) $pin_y(w)
}

# PLACES
# The buffers are placed on the centre line and fixed there, so that every branch of a level has the same
# length. Legalization moves other cells out of their way.
proc place_node {name master x y} {
  upvar block block dbu dbu
  set inst [odb::dbInst_create $block $master $name]
  set row_height [expr {round(0.27 * $dbu)}]
  set site_width [expr {round(0.054 * $dbu)}]
  set x [expr {(($x - [$master getWidth] / 2) / $site_width) * $site_width}]
  set y [expr {($y / $row_height) * $row_height}]
  $inst setOrient [expr {($y / $row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc clock_net {name} {
  upvar block block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set north_y [expr {($row_y(0) + $row_y(1)) / 2}]
set south_y [expr {($row_y(2) + $row_y(3)) / 2}]
set centre_y [expr {($north_y + $south_y) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round(0.6 * $dbu)}]

# TRUNK AND BRANCHES
set root [place_node htree_root $node_master $centre_x $root_y]
[$root findITerm A] connect $clock_net
set trunk [clock_net htree_trunk]
[$root findITerm Y] connect $trunk

set centre [place_node htree_centre $node_master $centre_x $centre_y]
[$centre findITerm A] connect $trunk
set centre_net [clock_net htree_centre]
[$centre findITerm Y] connect $centre_net

foreach half {north south} half_y [list $north_y $south_y] half_rows {{0 1} {2 3}} {
  set node [place_node htree_$half $node_master $centre_x $half_y]
  [$node findITerm A] connect $centre_net
  set half_net [clock_net htree_$half]
  [$node findITerm Y] connect $half_net
  foreach row $half_rows {
    set row_node [place_node htree_row$row $node_master $centre_x $row_y($row)]
    [$row_node findITerm A] connect $half_net
    set row_net($row) [clock_net htree_row$row]
    [$row_node findITerm Y] connect $row_net($row)
    foreach column {w e} {
      $slice_pin($column$row) disconnect
      $slice_pin($column$row) connect $row_net($row)
    }

    # spine tap, one row of sites below the row point
    set tap [place_node htree_spine$row $tap_master $centre_x [expr {$row_y($row) - round(0.27 * $dbu)}]]
    [$tap findITerm A] connect $row_net($row)
    set spine_net($row) [clock_net htree_spine$row]
    [$tap findITerm Y] connect $spine_net($row)
  }
}

# SPINE REGISTERS
# Every other sink of the clock port moves to the spine tap of the nearest row.
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  set y [lindex [$inst getLocation] 1]
  set nearest 0
  for {set row 1} {$row < $rows} {incr row} {
    if {abs($y - $row_y($row)) < abs($y - $row_y($nearest))} { set nearest $row }
  }
  $iterm disconnect
  $iterm connect $spine_net($nearest)
  incr moved
}
puts "htree: $moved spine sinks on four taps"

# CLOCK GATES AT THEIR SINKS
# The memory unit's and the fill rows' gates each clock a row of about 260 to 300 registers along the
# spine. Each stands at the centre of its registers, so that its own subtree is short and the balance
# below can start its branch earlier by that subtree's delay. Their enables keep over 120 ps at SS
# there. The other gates stay where placement put them, since the ingress and queue gates' enables
# missed setup by up to 77 ps at their sinks.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_memory_unit\.|g_fill_row)} [$inst getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr gates
}
puts "htree: $gates clock gates moved to their sinks"
detailed_placement

# TREE BUILDER
# Each spine tap becomes a clock of its own while the tree is built, so that the tree builder builds
# below the taps only and balances the gated branches there as it does in the slices. With the
# clock port's clock and -clk_nets it balances no gated branch. post_cts.tcl removes these clocks
# before it reads the constraints again.
delete_clock [get_clocks clk]
set ::spine_tree_clocks {}
for {set row 0} {$row < $rows} {incr row} {
  create_clock -name spine_tap$row -period 1111 [get_pins htree_spine$row/Y]
  lappend ::spine_tree_clocks spine_tap$row
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL]

# ROUTING RULE
# The H-tree nets are wide on M6 and M7. The kit allows only the widths of its width table there, and
# no even multiple of the minimum, so the rule takes its second width (0.16 um) with the wide wires'
# spacing. Clock wires are estimated on M5, whose resistance is near that of the clock layers, in place
# of the platform's much higher average.
create_ndr -name htree -spacing {M6 0.072 M7 0.072} -width {M6 0.16 M7 0.16}
foreach name {htree_trunk htree_centre htree_north htree_south htree_row0 htree_row1 htree_row2 htree_row3} {
  assign_ndr -ndr htree -net $name
}
set_wire_rc -clock -layer M5
