# FLAT HOLD: DELAY CELLS AND VT SWAPS FROM FLAT TIMING
# Sign-off times the top against the slice's timing views, which hide the slices' own clock and data
# paths. Flat timing of both levels' netlists, each slice copy with its own parasitics (make
# flat-timing), found hold misses on the top's ECO that sign-off passed (record Top ECO and supply
# patch). This stage reads the ECO's result (ECO_BASE/6_final.odb) and applies the lines of
# FLAT_HOLD_EDITS:
#   swap INSTANCE MASTER   the instance takes a master of another threshold flavour with the same
#                          outline and pins, so that its wires stay as they are
#   tree INSTANCE FLAVOUR  the same for the instance (a clock gate or buffer) and every buffer that
#                          its output reaches through buffers, each taking flavour L, R or SL
#   delay PIN CELL         a delay cell of its own in front of the pin, placed at the pin
# Swaps keep every wire. Around delay cells the fillers are taken out and put back, and the nets of
# the new cells route again in place (flow/common/route_retry.tcl). The stage writes this variant's
# 6_1_fill.odb with the base's SDC.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {ECO_BASE FLAT_HOLD_EDITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_hold: $name is not set"
  }
}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A pin by its name as written, or with its brackets escaped as in the database.
proc db_pin {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set iterm [$::block findITerm $form]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "flat_hold: no pin $name"
}

proc db_inst {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "flat_hold: no instance $name"
}

# The pins of a master by name, each with its shapes, so that two masters can be compared.
proc pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  return [lsort $pins]
}

# Whether an instance's output drives any input pin: the tree builder's dummy loads (clkload*) drive
# none and keep their flavour.
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# The instance and the buffers that its output reaches through buffers, each with the master of the
# given flavour.
proc tree_swaps {name flavour} {
  if {$flavour ni {L R SL}} {
    error "flat_hold: no flavour $flavour"
  }
  set swaps {}
  set queue [list [db_inst $name]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" new]} {
      error "flat_hold: [$inst getName] ($master) has no flavour"
    }
    lappend swaps [list [$inst getName] $new]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]
            && [drives_loads [$load getInst]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $swaps
}

set edits {}
set file [open $::env(FLAT_HOLD_EDITS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {[llength $words] != 3 || [lindex $words 0] ni {swap tree delay}} {
    error "flat_hold: $::env(FLAT_HOLD_EDITS):$number: not 'swap INSTANCE MASTER', 'tree INSTANCE FLAVOUR' or 'delay PIN CELL'"
  }
  if {[lindex $words 0] eq "tree"} {
    foreach swap [tree_swaps [lindex $words 1] [lindex $words 2]] {
      lappend edits [list swap {*}$swap]
    }
  } else {
    lappend edits $words
  }
}
close $file
if {![llength $edits]} {
  error "flat_hold: $::env(FLAT_HOLD_EDITS) names no edit"
}

# SWAPS
# They come before the incremental global route, which would otherwise take each swapped cell's nets
# for changed and route them again.
set swapped 0
set delays {}
foreach edit $edits {
  lassign $edit kind name cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "flat_hold: no master $cell"
  }
  if {$kind ne "swap"} {
    lappend delays [list $name $cell]
    continue
  }
  set inst [db_inst $name]
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
      || [pin_shapes $old] ne [pin_shapes $master]} {
    error "flat_hold: $cell has another outline or other pins than [$old getName] of $name"
  }
  $inst swapMaster $master
  incr swapped
  puts "Flat hold: $name from [$old getName] to $cell"
}

# DELAY CELLS
# Each goes in front of its pin, at the pin. Unchanged cells are locked while the new ones are
# legalised, and the nets on both sides of each new cell lose their wires and route again in place.
if {[llength $delays]} {
  remove_fillers
  global_route -start_incremental
  set before [$block getInsts]
  set count 0
  set new_nets {}
  foreach delay $delays {
    lassign $delay name cell
    set iterm [db_pin $name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set old_net [$iterm getNet]
    insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list $x $y] -buffer_name flat_hold_$count -net_name flat_hold_net_$count
    lappend new_nets $old_net [$iterm getNet]
    puts "Flat hold: $cell in front of $name"
    incr count
  }
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  foreach net [lsort -unique $new_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_flat_hold.rpt
  source $::env(PROJECT_DIR)/flow/common/route_retry.tcl
  if {[route_retry::route_with_retries $block [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]]} {
    error "flat_hold: the route stopped."
  }
  if {[check_antennas]} {
    error "flat_hold: the route left antenna violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
puts "Flat hold: $swapped cells swapped, [llength $delays] delay cells"
if {![design_is_routed]} {
  error "flat_hold: unrouted nets."
}

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
