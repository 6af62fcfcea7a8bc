# MACRO CLOCK BRANCHES
# The macros are clocked ahead of the registers that drive them, so that their 50 ps input hold is met
# without delay cells. Each macro gets a buffer beside its clock pin, hung on the ungated tree net
# whose arrival puts the pin closest to the registers' mean minus the advance, at SS.
set advance 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc clock_arrival_ps {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Registers' mean
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in {fakeram_256x64 fakeram7_256x32}} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $advance}]

# Ungated tree nets
# Only buffers lie between these nets and the clock port. A net behind a clock gate would stop the
# macros with its enable.
set ungated {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend frontier $output
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getAvgXY] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# One branch a macro
foreach entry $::macro_clock_pins {
  set macro [$block findInst [lindex $entry 0]]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [$macro getName]
  regsub -all {[^A-Za-z0-9_]} $name _ label

  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$label]
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block macro_clock_$label]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch

  set candidates {}
  foreach net $ungated {
    set driver [driver_of $net]
    if {![llength $driver]} continue
    lassign $driver place driver_pin
    lassign $place found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend candidates [list $net [clock_arrival_ps $driver_pin] $distance]
  }

  # The first pass measures the branch on a near net, the second picks the net
  set branch_delay 25.0
  foreach pass {1 2} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      set cost [expr {abs($arrival + $branch_delay + 0.3 * $distance - $target) + 0.2 * $distance}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost net net_arrival distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set macro_arrival [clock_arrival_ps $name/clk]
    set branch_delay [expr {$macro_arrival - $net_arrival - 0.3 * $distance}]
  }
  puts [format "Macro clock: %s on %s (%.1f um away), %.1f ps, %.1f ps ahead of the registers' mean" \
    $name [$net getName] $distance $macro_arrival [expr {$register_mean - $macro_arrival}]]
}
