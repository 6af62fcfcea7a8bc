# SPINE BRANCH
# The slices' registers lie a slice's own insertion below their clock pins, and the spine's registers
# hang on the four spine taps of the H-tree. Buffers at the head of each tap's branch bring the
# spine's mean register arrival up to the slices', within half a buffer, at SS.
set block [ord::get_db_block]
set file [open $::env(SLICE_ABSTRACT)/fpi_slice_slow.clock]
set slice_insertion [string trim [read $file]]
close $file

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spine_mean {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    if {[[[$pin instance] cell] name] eq "fpi_slice"} continue
    lappend arrivals [late_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set tap_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpi_slice"} {
    lappend tap_arrivals [late_arrival [get_pins [$inst getName]/clk]]
  }
}
set target [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals] + $slice_insertion}]

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set added 0
set mean [spine_mean]
puts [format "Spine branch: taps at %.1f ps, spine mean %.1f ps, slice insertion %.1f ps" \
  [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}] $mean $slice_insertion]
set step 0.0
while {$mean + $step / 2 < $target} {
  foreach row {0 1 2 3} {
    set tap [$block findInst htree_spine$row]
    set tap_net [[$tap findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $master spine_delay${row}_$added]
    lassign [$tap getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block spine_branch${row}_$added]
    $branch setSigType CLOCK
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $branch
  }
  incr added
  estimate_parasitics -placement
  set previous $mean
  set mean [spine_mean]
  set step [expr {$mean - $previous}]
  puts [format "Spine branch: %d buffers a tap, spine mean %.1f ps, target %.1f ps" $added $mean $target]
  if {$added > 12} {
    utl::error FLW 930 "The spine branch is still [format %.1f [expr {$target - $mean}]] ps early after 12 buffers."
  }
}
puts [format "Spine branch: %d buffers a tap, spine mean %.1f ps, slices' registers %.1f ps" $added $mean $target]
