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

# Mean register arrival of each leaf net of the spine's tree, by net
proc leaf_means {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    if {[[[$pin instance] cell] name] eq "fpi_slice"} continue
    dict lappend arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] [late_arrival $pin]
  }
  set means [dict create]
  dict for {net values} $arrivals {
    dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc report_leaves {label} {
  set bins [dict create]
  dict for {net mean} [leaf_means] {
    dict incr bins [expr {int(floor($mean / 20.0)) * 20}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "%s: leaves at %d to %d ps: %d" $label $bin [expr {$bin + 20}] [dict get $bins $bin]]
  }
}

proc latest_leaf {} {
  return [tcl::mathfunc::max {*}[dict values [leaf_means]]]
}

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set added 0
set mean [spine_mean]
set latest [latest_leaf]
puts [format "Spine branch: taps at %.1f ps, spine mean %.1f ps, latest leaf %.1f ps, slice insertion %.1f ps" \
  [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}] $mean $latest $slice_insertion]

# The head buffers delay every spine register alike, until the latest leaf reaches the slices' registers.
set step 0.0
while {$latest + $step / 2 < $target} {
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
  set previous $latest
  set latest [latest_leaf]
  set step [expr {$latest - $previous}]
  puts [format "Spine branch: %d buffers a tap, latest leaf %.1f ps, target %.1f ps" $added $latest $target]
  if {$added > 12} {
    utl::error FLW 930 "The spine branch is still [format %.1f [expr {$target - $latest}]] ps early after 12 buffers."
  }
}
puts [format "Spine branch: %d buffers a tap, spine mean %.1f ps, slices' registers %.1f ps" $added [spine_mean] $target]

report_leaves "Leaves before"
dict for {net mean} [leaf_means] {
  if {$mean > $target + 60} {
    puts [format "Late leaf: %s at %.1f ps" $net $mean]
  }
}

# LEAF BRANCHES
# A leaf more than the tolerance ahead of the slices' registers gets a buffer between its net and its
# registers, and again until it is within it. Clock gates on a leaf net stay on the net, so that their
# own leaves are not delayed twice. Leaves later than the target stay as they are: lifting the rest to
# the latest, behind the memory unit's row gates at about 140 ps past the target, took 5,192 buffers
# and put the spine 115 ps after the slices.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tolerance 15.0
set leaf_target $target
set leaf_buffers 0
for {set round 1} {$round <= 8} {incr round} {
  set early {}
  dict for {name mean} [leaf_means] {
    if {$leaf_target - $mean > $tolerance} {
      lappend early $name
    }
  }
  if {![llength $early]} break
  foreach name $early {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 931 "Leaf clock net $name has no driver."
    }
    set buffer [odb::dbInst_create $block $leaf_master leaf_delay_$leaf_buffers]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block leaf_branch_$leaf_buffers]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr leaf_buffers
  }
  estimate_parasitics -placement
  puts [format "Leaf branches: round %d, %d leaves early, %d buffers in all" $round [llength $early] $leaf_buffers]
}
set means [dict values [leaf_means]]
puts [format "Leaf branches: %d buffers, leaf means %.1f to %.1f ps, target %.1f ps" $leaf_buffers \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $leaf_target]
report_leaves "Leaves after"
