# CLOCK BALANCE
# Once the tree is built, the registers fall into groups, one behind each clock gate and one on each
# ungated tree, and each group is tight. Every group is brought to one target at SS through its anchor
# pin (the gate's clock pin, or the input of the ungated tree's root buffer): an early group gets pad
# buffers before its anchor, and a late one gives up its pads first and then moves its anchor one
# level up its tree, so that its branch starts earlier by its own subtree's delay. The tree stage
# balances on placement estimates, the global route stage again on the guides
# (CLOCK_BALANCE_PARASITICS).
# In the slice the groups later than their mean are raised first, and the target is then the latest
# group, which keeps the insertion short. At the top it is the slices' mean register arrival (tap arrival plus the slice's
# insertion) plus the spine offset of the specification's clock plan, which splits the difference in
# corner scaling between the two levels; the groups hang on the four spine taps.
set block [ord::get_db_block]
set parasitics [expr {[info exists ::env(CLOCK_BALANCE_PARASITICS)] ? $::env(CLOCK_BALANCE_PARASITICS) : "placement"}]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::clock_balance_groups [expr {$parasitics eq "global_routing" ? "leaves" : "gates"}]

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# GROUPS
# The anchor of a register is the first clock gate above it, or the first buffer below a spine tap.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pads and the tree builder's own delay buffers above an anchor belong to its branch, not its group.
proc is_pad {inst} {
  return [regexp {^(clock_pad_|delaybuf_)} [$inst getName]]
}

proc anchor_of {iterm} {
  set net [$iterm getNet]
  set below $iterm
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $below
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {[string match htree_spine* [$inst getName]]} {
      return $below
    }
    if {![is_pad $inst]} {
      set below [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# On the guides the groups are the leaf nets: the registers behind one leaf buffer, anchored at its
# input, since there a gate's or a tap's registers spread over tens of picoseconds among its leaves.
proc leaf_anchor_of {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return $iterm
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  if {[string match htree_spine* [$inst getName]] || [is_pad $inst]} {
    return [anchor_of $iterm]
  }
  return [$inst findITerm A]
}

proc group_means {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {$::clock_balance_groups eq "leaves"} {
      set anchor [leaf_anchor_of $iterm]
    } else {
      set anchor [anchor_of $iterm]
    }
    dict lappend arrivals $anchor [clock_arrival $pin]
  }
  set means [dict create]
  dict for {anchor values} $arrivals {
    dict set means $anchor [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $means
}

proc anchor_name {anchor} {
  return [[$anchor getInst] getName]/[[$anchor getMTerm] getName]
}

proc report_groups {label means} {
  upvar target target
  set all_min 1e9
  set all_max -1e9
  set worst 0.0
  dict for {anchor figures} $means {
    lassign $figures mean low high
    set all_min [expr {min($all_min, $low)}]
    set all_max [expr {max($all_max, $high)}]
    set worst [expr {max($worst, abs($mean - $target))}]
  }
  puts [format "Clock balance %s: %d groups, registers %.1f to %.1f ps, worst group mean %.1f ps from %.1f ps" \
    $label [dict size $means] $all_min $all_max $worst $target]
}

# MOVES
proc add_pad {anchor} {
  upvar block block pad_master pad_master
  set net [$anchor getNet]
  set count [incr ::clock_pads]
  set pad [odb::dbInst_create $block $pad_master clock_pad_$count]
  lassign [[$anchor getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clock_pad_net_$count]
  $branch setSigType CLOCK
  $anchor disconnect
  $anchor connect $branch
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $branch
}

# The pad that drives the anchor alone is taken out.
proc remove_pad {anchor} {
  set net [$anchor getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_pad [$driver getInst]]} {
    return 0
  }
  if {[llength [$net getITerms]] != 2} {
    return 0
  }
  set pad [$driver getInst]
  set upper [[$pad findITerm A] getNet]
  $anchor disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $anchor connect $upper
  return 1
}

# One level up: the anchor leaves its net for the input net of that net's driver, if the driver is a
# tree buffer.
proc raise_anchor {anchor} {
  set driver [net_driver [$anchor getNet]]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [string match htree_* [$inst getName]]} {
    return 0
  }
  set upper [[$inst findITerm A] getNet]
  $anchor disconnect
  $anchor connect $upper
  return 1
}

# On the guides a round measures again without routing: a pad's own net is a few microns long and
# the anchor keeps its place, so the old guides hold. The hook routes the changed nets once at the
# end. A placement estimate first clears the nets that the edits marked, or the global route estimate
# keeps them (EST-0104 in the next repair).
proc measure_again {} {
  upvar parasitics parasitics
  estimate_parasitics -placement
  if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }
}

# ROUNDS
# Raising an anchor moves its load onto the net above, which delays every other group there, so late
# groups are raised first, alone. Pads then add or remove delay with little change of load. A pad
# comes when a group is more than pad_early ahead and goes when it is more than pad_late behind: the
# gap between the two exceeds one pad's delay, so that no group swings round the target.
if {![info exists ::clock_pads]} {
  set ::clock_pads 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> number]} {
      set ::clock_pads [expr {max($::clock_pads, $number)}]
    }
  }
}
set pad_early 8.0
set pad_late 14.0
# An anchor that lost a pad gets none back, and one that got a pad loses none, so that a pad whose
# delay exceeds the gap between the thresholds can't swing.
set last_move [dict create]
set means [group_means]
proc mean_of_groups {means} {
  set group_means [lmap figures [dict values $means] {lindex $figures 0}]
  return [expr {[tcl::mathop::+ {*}$group_means] / [llength $group_means]}]
}
if {$::clock_balance_groups eq "leaves"} {
  set target [mean_of_groups $means]
  puts [format "Clock balance: target %.1f ps, the mean of the leaves (%s)" $target $parasitics]
} elseif {$::env(CLOCK_BALANCE_TARGET) eq "slices"} {
  set file [open $::env(SLICE_ABSTRACT)/fpi_slice_slow.clock]
  set slice_insertion [string trim [read $file]]
  close $file
  set tap_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fpi_slice"} {
      lappend tap_arrivals [clock_arrival [get_pins [$inst getName]/clk]]
    }
  }
  set tap_mean [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}]
  set target [expr {$tap_mean + $slice_insertion + $::env(SPINE_CLOCK_OFFSET)}]
  puts [format "Clock balance: taps at %.1f ps, slice insertion %.1f ps, target %.1f ps (%s)" \
    $tap_mean $slice_insertion $target $parasitics]
} else {
  set target [mean_of_groups $means]
}
report_groups before $means

# HEAD PADS
# When the spine's groups all lie well ahead of the slices, the common part of the delay goes in at
# the head of each spine tap, one BUFx16f a tap at a time, until the latest group is within half a
# pad of the target. A pad on every group would put several hundred cells on the anchors.
if {$::clock_balance_groups eq "gates" && $::env(CLOCK_BALANCE_TARGET) eq "slices"} {
  set head_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set head_pads 0
  while {1} {
    set latest [tcl::mathfunc::max {*}[lmap figures [dict values $means] {lindex $figures 0}]]
    if {$latest + $pad_late >= $target || $head_pads >= 12} break
    foreach tap [$block getInsts] {
      if {![string match htree_spine* [$tap getName]]} continue
      set tap_net [[$tap findITerm Y] getNet]
      set count [incr ::clock_pads]
      set pad [odb::dbInst_create $block $head_master clock_pad_$count]
      lassign [$tap getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_pad_net_$count]
      $branch setSigType CLOCK
      foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $branch
      }
      [$pad findITerm A] connect $tap_net
      [$pad findITerm Y] connect $branch
    }
    incr head_pads
    measure_again
    set means [group_means]
    report_groups "head pad $head_pads" $means
  }
}

for {set round 1} {$round <= 16} {incr round} {
  set raising [expr {$round <= 4 && $::clock_balance_groups eq "gates"}]
  if {$round == 5 && $::env(CLOCK_BALANCE_TARGET) eq "latest" && $::clock_balance_groups eq "gates"} {
    set target [tcl::mathfunc::max {*}[lmap figures [dict values $means] {lindex $figures 0}]]
    puts [format "Clock balance: target %.1f ps, the latest group once raised (%s)" $target $parasitics]
  }
  set added 0
  set removed 0
  set raised 0
  set stuck {}
  dict for {anchor figures} $means {
    set late [expr {[lindex $figures 0] - $target}]
    if {$raising} {
      if {$late > $pad_late && ([remove_pad $anchor] || [raise_anchor $anchor])} {
        incr raised
      }
    } elseif {-$late > $pad_early} {
      if {[dict exists $last_move $anchor] && [dict get $last_move $anchor] eq "removed"} continue
      add_pad $anchor
      dict set last_move $anchor added
      incr added
    } elseif {$late > $pad_late} {
      if {[dict exists $last_move $anchor] && [dict get $last_move $anchor] eq "added"} continue
      if {[remove_pad $anchor]} {
        dict set last_move $anchor removed
        incr removed
      } elseif {$::clock_balance_groups eq "gates" && [raise_anchor $anchor]} {
        incr raised
      } else {
        lappend stuck [format "%s %.1f ps" [anchor_name $anchor] [lindex $figures 0]]
      }
    }
  }
  if {!$raising && !($added + $removed + $raised)} break
  if {$added + $removed + $raised} {
    measure_again
    set means [group_means]
  }
  puts [format "Clock balance round %d: %d pads added, %d removed, %d anchors raised" $round $added $removed $raised]
  report_groups "round $round" $means
}
puts "Clock balance: [llength $stuck] groups late with no pad or level left above them"
foreach line [lrange $stuck 0 9] {
  puts "Clock balance: late: $line"
}
report_groups after $means
