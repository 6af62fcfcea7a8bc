set max_slvt_share 0.28
set max_hold_share 0.10

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Hold repair names its buffers hold<N> and may use the HB delay cells, which are barred elsewhere.
# The top's tree stage names the SLVT buffers that it puts before the slices' token inputs port_hold
# (flow/top/port_hold.tcl).
proc is_hold_buffer {inst} {
  return [expr {[regexp {^(hold|port_hold)\d*$} [$inst getName]]
    || [string match {HB[1-4]xp67_*} [[$inst getMaster] getName]]}]
}

proc figures_of {block} {
  set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 L 0 R 0 SL 0 SRAM 0]
  set dbu [$block getDbUnitsPerMicron]
  set signal_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    if {![dict exists $signal_masters $master]} {
      set signals 0
      foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      dict set signal_masters $master $signals
    }
    # Taps, fillers and decaps have no signal pin and are no standard cells here.
    if {![dict get $signal_masters $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      fail "[$inst getName] is a [$master getName], of no known threshold flavour"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr figures cells
    dict incr figures $flavour
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[is_hold_buffer $inst]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  if {![dict get $figures cells]} {
    fail "[$block getName] has no standard cell"
  }
  return $figures
}

# LEVELS
# CELL_MIX_ODB is the level judged. Each database in CELL_MIX_BLOCKS is a hardened block within it,
# counted once for every copy that the level places.
if {![info exists ::env(CELL_MIX_ODB)] || ![file isfile $::env(CELL_MIX_ODB)]} {
  fail "CELL_MIX_ODB is not set or names no file"
}
read_db $::env(CELL_MIX_ODB)
set top [ord::get_db_block]
set levels [list [list [$top getName] 1 [figures_of $top]]]

set blocks [expr {[info exists ::env(CELL_MIX_BLOCKS)] ? $::env(CELL_MIX_BLOCKS) : ""}]
foreach path $blocks {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set copies 0
  foreach inst [$top getInsts] {
    incr copies [expr {[[$inst getMaster] getName] eq [$block getName]}]
  }
  if {!$copies} {
    fail "[$top getName] places no copy of [$block getName] ($path)"
  }
  lappend levels [list [$block getName] $copies [figures_of $block]]
}

# ASSEMBLED FIGURES
set total [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 L 0 R 0 SL 0 SRAM 0]
puts [format "%-12s %6s %9s %7s %7s %7s %8s %12s %10s" Level Copies Cells LVT RVT SLVT "SLVT %" "Hold cells" "Hold area %"]
foreach level $levels {
  lassign $level name copies figures
  dict for {key value} $figures {
    dict set total $key [expr {[dict get $total $key] + $copies * $value}]
  }
  puts [format "%-12s %6d %9d %7d %7d %7d %8.2f %12d %10.2f" $name $copies [dict get $figures cells] \
    [dict get $figures L] [dict get $figures R] [dict get $figures SL] \
    [expr {100.0 * [dict get $figures SL] / [dict get $figures cells]}] [dict get $figures hold_cells] \
    [expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}]]
}
set slvt_share [expr {double([dict get $total SL]) / [dict get $total cells]}]
set hold_share [expr {[dict get $total hold_area] / [dict get $total area]}]
puts [format "%-12s %6s %9d %7d %7d %7d %8.2f %12d %10.2f" assembled "" [dict get $total cells] \
  [dict get $total L] [dict get $total R] [dict get $total SL] [expr {100 * $slvt_share}] \
  [dict get $total hold_cells] [expr {100 * $hold_share}]]
puts [format "Standard-cell area %.1f um2, hold buffers %.1f um2" [dict get $total area] [dict get $total hold_area]]

set failures {}
if {$slvt_share > $max_slvt_share} {
  lappend failures [format "SLVT is %.2f%% of the standard cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
if {$hold_share >= $max_hold_share} {
  lappend failures [format "hold buffers are %.2f%% of the standard-cell area, not under %.0f%%" [expr {100 * $hold_share}] [expr {100 * $max_hold_share}]]
}

if {[info exists ::env(CELL_MIX_SUMMARY)]} {
  set file [open $::env(CELL_MIX_SUMMARY) w]
  puts $file [format "{\"cells\": %d, \"slvt_cells\": %d, \"slvt_pct\": %.2f, \"hold_cells\": %d, \"hold_area_pct\": %.2f, \"verdict\": \"%s\"}" \
    [dict get $total cells] [dict get $total SL] [expr {100 * $slvt_share}] [dict get $total hold_cells] \
    [expr {100 * $hold_share}] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
  close $file
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CELL MIX FAIL"
  exit 1
}
puts "CELL MIX PASS"
