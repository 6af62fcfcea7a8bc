# BANDS
# The bands above and below the columns hold the port buffers of the token buses and of the south pins.
# Soft blockages there keep the global placer's logic in the strip, since the bands' few horizontal
# tracks past the slices' corners overflowed when the lock table was drawn north to the request
# ports. The resizer's hook puts the port buffers back beside their pins and removes the blockages.
# They come after the taps, which then fill the bands' rows as before.
source $::env(TOP_FLOW)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline::strip $::env(SLICE_LEF)] strip_x0 strip_y0 strip_x1 strip_y1
set core [$block getCoreArea]
set north_band [$core yMin]
set south_band [$core yMax]
set columns_x0 [$core xMax]
set columns_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set north_band [expr {max($north_band, [$box yMax])}]
  set south_band [expr {min($south_band, [$box yMin])}]
  set columns_x0 [expr {min($columns_x0, [$box xMin])}]
  set columns_x1 [expr {max($columns_x1, [$box xMax])}]
}
set spans [list $columns_x0 [expr {round($strip_x0 * $dbu)}] [expr {round($strip_x1 * $dbu)}] $columns_x1]
foreach {y0 y1} [list $north_band [$core yMax] [$core yMin] $south_band] {
  foreach {x0 x1} $spans {
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  }
}
puts "bands: soft blockages outside the strip, north of [expr {$north_band / double($dbu)}] um and south of [expr {$south_band / double($dbu)}] um"
