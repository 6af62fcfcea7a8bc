# ECO ON THE ROUTED SLICE
# Read against the extracted wires of the routed slice, a net that the repair creates has no
# parasitics (EST-0027), so the repair here only resizes cells and adds single buffers beside their
# loads, whose short wires that estimate can't miss by much. The nets they touch route again in
# place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]

# The functional constraints on the built tree, with scan_en and test_mode held low as sign-off
# holds them. Left free, as in the rest of the flow, scan_en's own paths to the scan enable pins
# would ask for hold buffers that cost setup and that sign-off never times. The scan inputs stay
# timed in this mode.
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_figures {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  puts [format "ECO %s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# START STATE
# Each instance's master and place, and each net's pins, so that the changed ones can be found.
proc inst_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}
eco_figures start
remove_fillers
set insts_before [inst_state]
set nets_before [net_state]
set full_reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
global_route -start_incremental
# SETUP
# Sizing and threshold swaps only, which keep every wire.
set setup_margin 10
set hold_margin 6
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp -verbose
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
eco_figures sized

# LONG WIRES
# repair_design judges a wire by the placement estimate, but the extracted M2 and M3 of a net that
# spans the slice leave its far loads with up to 0.42 ns of slew at SS. Each such net gets a buffer
# for its late loads, halfway between the driver and their centroid, so that it splits the wire.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc location_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
set late [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
}
set wire_buffers 0
dict for {net pins} $late {
  set driver [get_pins -of_objects [get_nets $net] -filter direction==output]
  if {$driver eq ""} {
    continue
  }
  lassign [location_of $pins] load_x load_y
  lassign [location_of $driver] driver_x driver_y
  set middle [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $middle \
    -buffer_name eco_wire_buffer -net_name eco_wire_net
  incr wire_buffers
}
puts "ECO long wires: $wire_buffers buffers"

# HOLD
# repair_timing -hold puts its cells on shared nets, where they cost setup on other paths. Each miss
# gets one delay cell of its own in front of its pin instead, sized to the miss. A delay cell is
# about four times slower at SS than at FF, and the new wire has no parasitics here, so endpoints
# with less than four times the miss and the setup margin in setup slack stay as they are.
proc hold_misses {corner margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$margin * 1e-12}] \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]]
  }
  return $misses
}
set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
set delay_count 0
set delayed [dict create]
foreach corner {fast typical} {
  foreach name [hold_misses $corner $hold_margin] {
    set pin [get_pins $name]
    set hold [expr {[get_property $pin slack_min] - $hold_margin}]
    set setup [get_property $pin slack_max]
    if {[dict exists $delayed $name] || $hold >= 0 || $setup < 4 * -$hold + $setup_margin} {
      continue
    }
    set size [expr {min(3, int(-$hold / 10))}]
    insert_buffer -buffer_cell [lindex $delay_sizes $size] -load_pins $pin -location [location_of $pin] \
      -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    dict set delayed $name 1
    incr delay_count
  }
}
set_dont_use $delay_cells
puts "ECO hold: $delay_count delay cells"
eco_figures final

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move into legal sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Nets whose pins changed, and every net of an added, resized or moved cell, lose their wires and
# route again. So do the nets that the base route left with markers, named in its report.
set insts_after [inst_state]
set changed [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [dict get $insts_after $name]
  if {![dict exists $insts_before $name]} {
    incr added
  } elseif {[lindex [dict get $insts_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $insts_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
# Cells that now abut a new or resized cell can lose the access points of their pins, which stops
# the router (DRT-1231). Their nets route again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [dict get $insts_after $name]} {
    set box [$inst getBBox]
    dict lappend touched [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $touched [$box yMin]]} continue
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  foreach span [dict get $touched [$box yMin]] {
    if {$x1 >= [lindex $span 0] && $x0 <= [lindex $span 1]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
      incr neighbours
      break
    }
  }
}
puts "ECO neighbours: $neighbours cells beside changed ones"

set nets_after [net_state]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set marked 0
set drc [open $::env(ECO_BASE_DRC)]
foreach line [split [read $drc] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    dict set changed [string range $source 4 end] 1
    incr marked
  }
}
close $drc
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cells: $added added, $resized resized, $moved moved"
puts "ECO nets: $rerouted rerouted, $marked marker sources in the base route"

# With ECO_REROUTE=all every signal net routes again from a new global route, with the flow's own
# layer settings. On the slice the incremental route stopped twice on pins beside new cells that had
# lost their access points (DRT-1231), and a full route after the stop did not converge.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$full_reroute} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt -congestion_iterations 30 \
    -allow_congestion -verbose
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
# Should a pin still find no access point, every signal net loses its wires and routes again
# along the kept guides.
if {[catch {detailed_route {*}$route_args} message]} {
  puts "ECO route stopped ($message), so every signal net routes again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
