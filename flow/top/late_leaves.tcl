# LATE LEAVES FOR THE LANE CHECKS
# The lane checks (CLOCK_LATE_REGISTERS) capture the request ports' compares with the lock table and
# the hold buffer. Those inputs count from the block's mean register arrival, while the spine's
# registers are balanced ahead of it, so the checks are clocked CLOCK_LATE_OFFSET later than the
# other spine registers (useful skew). Their own outputs have over 150 ps of slack at the tree
# stage. Each leaf net of the checks gets a buffer of its own and then buffers in series until the
# checks' mean arrival at SS is the offset later than before. The global route stage's balance finds
# these leaves late, with no pad of its own above them, and leaves them as they are.
# Sourced in the tree stage's hook, after the clock balance and before timing repair.
set block [ord::get_db_block]
set late_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc late_pins {} {
  set pins {}
  foreach pattern $::env(CLOCK_LATE_REGISTERS) {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc late_mean {pins} {
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A buffer between a net and the given sinks, at the first sink's place.
proc late_buffer {name net sinks} {
  upvar block block late_master late_master
  set buffer [odb::dbInst_create $block $late_master $name]
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  return $leaf
}

set pins [late_pins]
if {![llength $pins]} {
  error "late_leaves: no register clock pin matches $::env(CLOCK_LATE_REGISTERS)"
}
set before [late_mean $pins]

# LEAVES
set leaves [dict create]
foreach iterm $pins {
  dict lappend leaves [$iterm getNet] $iterm
}
set count 0
set late_nets {}
dict for {net sinks} $leaves {
  incr count
  lappend late_nets [late_buffer clock_late_$count $net $sinks]
}
estimate_parasitics -placement

# SERIES BUFFERS
set added 0
while {[late_mean $pins] < $before + $::env(CLOCK_LATE_OFFSET) - 6.0 && $added < 8} {
  incr added
  set next {}
  foreach net $late_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lappend next [late_buffer clock_late_${added}_[$net getId] $net $sinks]
  }
  set late_nets $next
  estimate_parasitics -placement
}
puts [format "Late leaves: %d registers on %d leaves, %.1f ps before, %.1f ps after, %d series buffers" \
  [llength $pins] $count $before [late_mean $pins] $added]
