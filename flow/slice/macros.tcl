# MACRO ROW
# The five macros stand in a row along the north edge. Their pins are all on one edge (M4), so they
# go in pairs whose pin edges face a shared channel: MY turns the pins east, R0 leaves them west, and
# back-to-back macros abut. The tag store comes last, nearest the spine edge, with its pins facing
# the logic in the north-east corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

set ways {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { dict set ways [$inst getName] $inst }
    fakeram7_256x32 { dict set tags [$inst getName] $inst }
  }
}
if {[dict size $ways] != 4 || [dict size $tags] != 1} {
  utl::error FLW 910 "Macro row: expected four fakeram_256x64 and one fakeram7_256x32."
}
set row_macros {}
foreach name [lsort -dictionary [dict keys $ways]] {
  lappend row_macros [dict get $ways $name]
}
lappend row_macros {*}[dict values $tags]

# Top edges flush with the core, on the row grid.
set height [[[lindex $row_macros 0] getMaster] getHeight]
set rows_below [expr {([$core yMax] - $height - [$core yMin]) / [$site getHeight]}]
set y [expr {[$core yMin] + $rows_below * [$site getHeight]}]

set x [$core xMin]
set index 0
foreach inst $row_macros {
  set orientation [lindex {MY R0} [expr {$index % 2}]]

  # A pin channel rounds down to the site grid, so that it stays within its width. Back-to-back
  # macros round up, so that they never overlap.
  if {$orientation eq "R0"} {
    incr x $channel
    set sites [expr {($x - [$core xMin]) / [$site getWidth]}]
  } else {
    set sites [expr {($x - [$core xMin] + [$site getWidth] - 1) / [$site getWidth]}]
  }
  set x [expr {[$core xMin] + $sites * [$site getWidth]}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  set x [[$inst getBBox] xMax]
  incr index
}

foreach inst $row_macros {
  set box [$inst getBBox]
  puts [format "Macro row: %-40s %-3s x %8.3f to %8.3f, y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
