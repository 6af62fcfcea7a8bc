set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_length 0.192

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Track coordinates of a layer across one axis, in microns.
proc tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lsort -real [lmap value [$grid getGrid$axis] {to_microns $value}]]
}

proc nearest {values target} {
  set index [lsearch -bisect -real $values $target]
  set best [lindex $values [expr {max($index, 0)}]]
  set next [lindex $values [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return $best
}

# EAST EDGE
# Every port but the token bus faces the spine, grouped by interface in the order of the spine from
# north to south. Pins take the layers of EAST_PIN_LAYERS in turn, so that with M4 and M2 the
# neighbours on one layer stand two slots apart. The clock pin is the slice's tap, at mid-height.
set interfaces {
  requests {req_*}
  responses {rsp_*}
  notices {notice_* grant_* unlock_*}
  memory {mreq_*}
  fills {fill_*}
  control {rst_n epoch_floor* flush_start clear_busy idle}
  scan {scan_en test_mode scan_in* scan_out*}
}
set group_gap 4
set edge_margin 2.0
set clock_keepout 0.5

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]
set east_pins {}
set slots 0
dict for {interface patterns} $interfaces {
  set members {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $members $name] < 0} {
        lappend members $name
      }
    }
  }
  dict set east_pins $interface $members
  incr slots [expr {[llength $members] + $group_gap}]
}
incr slots -$group_gap

set placed [concat {*}[dict values $east_pins]]
foreach name $names {
  if {$name ne "clk" && ![string match tok_* $name] && [lsearch -exact $placed $name] < 0} {
    utl::error FLW 911 "Pins: port $name belongs to no interface."
  }
}

set east [to_microns [$die xMax]]
set top [expr {[to_microns [$die yMax]] - $edge_margin}]
set bottom [expr {[to_microns [$die yMin]] + $edge_margin}]
set east_tracks {}
foreach layer $::env(EAST_PIN_LAYERS) {
  set usable {}
  foreach y [tracks $layer Y] {
    # M2 tracks on a row boundary carry the rails.
    set offset [expr {round(($y - [to_microns [$core yMin]]) * $dbu) % $row_height}]
    if {$layer ne "M2" || $offset != 0} {
      lappend usable $y
    }
  }
  lappend east_tracks $layer $usable
}
set widths {M2 0.018 M4 0.024}

set clock_y [nearest [dict get $east_tracks M4] [expr {([to_microns [$die yMin]] + [to_microns [$die yMax]]) / 2}]]
place_pin -pin_name clk -layer M4 -location [list [expr {$east - $pin_length / 2}] $clock_y] \
  -pin_size [list $pin_length 0.024]

set slot [expr {($top - $bottom - 2 * $clock_keepout) / ($slots - 1)}]
set y $top
set index 0
dict for {interface members} $east_pins {
  foreach name $members {
    if {$y < $clock_y + $clock_keepout && $y > $clock_y - $clock_keepout} {
      set y [expr {$y - 2 * $clock_keepout}]
    }
    set layer [lindex $::env(EAST_PIN_LAYERS) [expr {$index % [llength $::env(EAST_PIN_LAYERS)]}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$east - $pin_length / 2}] \
      [nearest [dict get $east_tracks $layer] $y]] -pin_size [list $pin_length [dict get $widths $layer]]
    set y [expr {$y - $slot}]
    incr index
  }
  puts [format "Pins: %-10s %4d on the east edge, down to y %.2f" $interface [llength $members] $y]
  set y [expr {$y - $group_gap * $slot}]
}

# TOKEN BUS
# tok_in[i] on the north edge and tok_out[i] on the south edge share one x on M5, so that a column's
# bus runs straight through its slices. The bus runs down the strip between the macro row and the
# spine edge, where every layer is open, clear of the supply straps. Over the macros, where only M5
# is free, the global router put the bus on the blocked layers and did not converge.
set centre [expr {([to_microns [$die xMin]] + [to_microns [$die xMax]]) / 2}]
set macros {}
set row_end [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
  }
}
set bus_centre [expr {([to_microns $row_end] + [to_microns [$core xMax]]) / 2}]

set strap_pitch $::env(STRAP_PITCH)
set strap_clearance [expr {$::env(STRAP_WIDTH) / 2 + 0.1}]
set candidates {}
set index 0
foreach x [tracks M5 X] {
  incr index
  set from_strap [expr {fmod(abs($x - $centre), $strap_pitch / 2)}]
  if {$index % 2 == 0 && min($from_strap, $strap_pitch / 2 - $from_strap) > $strap_clearance} {
    lappend candidates [list [expr {abs($x - $bus_centre)}] $x]
  }
}
set token_width [llength [get_ports tok_in*]]
set columns [lsort -real [lmap pair [lrange [lsort -real -index 0 $candidates] 0 [expr {$token_width - 1}]] {lindex $pair 1}]]

set north [expr {[to_microns [$die yMax]] - $pin_length / 2}]
set south [expr {[to_microns [$die yMin]] + $pin_length / 2}]
for {set bit 0} {$bit < $token_width} {incr bit} {
  set x [lindex $columns $bit]
  place_pin -pin_name "tok_in\[$bit\]" -layer M5 -location [list $x $north] -pin_size [list 0.024 $pin_length]
  place_pin -pin_name "tok_out\[$bit\]" -layer M5 -location [list $x $south] -pin_size [list 0.024 $pin_length]
}
puts [format "Pins: token bus %d bits on M5, x %.3f to %.3f" $token_width [lindex $columns 0] [lindex $columns end]]

# TOKEN REGISTER
# The token flops get a fence under the bus, midway up the logic band, so that a slice-to-slice
# stage runs about half a slice on either side of the boundary.
set token_flops {}
set flop_area 0
foreach bit [lsort -dictionary [lsearch -all -inline -glob $names tok_in*]] {
  set nets [list [[$block findBTerm $bit] getNet]]
  # Synthesis may leave an inverter or buffer ahead of the flop.
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[$master isSequential] && [lsearch -exact $token_flops $inst] < 0} {
          lappend token_flops $inst
          set flop_area [expr {$flop_area + [$master getWidth] * [$master getHeight]}]
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
if {[llength $token_flops] != [llength [lsearch -all -glob $names tok_in*]]} {
  utl::error FLW 912 "Pins: found [llength $token_flops] token flops for [llength [lsearch -all -glob $names tok_in*]] bits."
}

set band_top [$core yMax]
foreach inst $macros {
  set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
}
# Its sides lie on the site grid, since the legalizer lets a cell end on the next site edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence_left [expr {[$core xMin] + int(ceil((([lindex $columns 0] - 0.5) * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
set fence_right [expr {[$core xMin] + int(floor((([lindex $columns end] + 0.5) * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
set fence_rows [expr {int(ceil(2.0 * $flop_area / ($fence_right - $fence_left) / $row_height))}]
set fence_bottom [expr {[$core yMin] + (($band_top - [$core yMin]) / $row_height - $fence_rows) / 2 * $row_height}]
set fence_top [expr {$fence_bottom + $fence_rows * $row_height}]

set region [odb::dbRegion_create $block token_stage]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $fence_bottom $fence_right $fence_top
set group [odb::dbGroup_create $region token_stage]
foreach inst $token_flops {
  $group addInst $inst
}
puts [format "Pins: token register of %d flops fenced at x %.2f to %.2f, y %.2f to %.2f" [llength $token_flops] \
  [to_microns $fence_left] [to_microns $fence_right] [to_microns $fence_bottom] [to_microns $fence_top]]
