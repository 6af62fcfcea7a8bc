read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set bar_width [expr {round(0.544 * $dbu)}]

proc bars {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $::m7 && [$sbox xMax] - [$sbox xMin] == $::bar_width} {
        lappend found $sbox
      }
    }
  }
  return $found
}

# VSS BAR ONTO VDD
# The first VSS bar moves sideways onto the nearest VDD bar that overlaps it in y, or with
# SUPPLY_SHORT_GAP (um) set, that far east of it.
set vss_bar [lindex [bars VSS] 0]
if {$vss_bar eq ""} {
  error "supply_short: no VSS bar on M7"
}
set target ""
foreach vdd_bar [bars VDD] {
  if {[$vdd_bar yMax] <= [$vss_bar yMin] || [$vdd_bar yMin] >= [$vss_bar yMax]} continue
  set distance [expr {abs([$vdd_bar xMin] - [$vss_bar xMin])}]
  if {$target eq "" || $distance < $best} {
    set target $vdd_bar
    set best $distance
  }
}
if {$target eq ""} {
  error "supply_short: no VDD bar beside the VSS bar"
}
set swire [$vss_bar getSWire]
set y0 [$vss_bar yMin]
set y1 [$vss_bar yMax]
set x0 [$target xMin]
if {[info exists ::env(SUPPLY_SHORT_GAP)]} {
  set x0 [expr {[$target xMax] + round($::env(SUPPLY_SHORT_GAP) * $dbu)}]
}
puts [format "supply_short: VSS bar at x %.3f um moved to x %.3f um, beside the VDD bar at x %.3f to %.3f um" \
  [expr {[$vss_bar xMin] / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {[$target xMin] / double($dbu)}] \
  [expr {[$target xMax] / double($dbu)}]]
odb::dbSBox_destroy $vss_bar
odb::dbSBox_create $swire $m7 $x0 $y0 [expr {$x0 + $bar_width}] $y1 STRIPE
write_db $::env(SUPPLY_SHORT_ODB)
