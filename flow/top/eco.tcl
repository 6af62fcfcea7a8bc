source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION AND CONSTRAINTS
# The SDC comes after sign-off's extraction of the base layout, so that the port budgets count from
# the same reference register as in sign-off. Functional mode, with scan_en and test_mode held low.
set ::clock_tree_built 1
set ::sdc_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner extraction} {slow SS typical TT fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extraction.spef
}
read_sdc $::env(CONSTRAINTS_FILE)
# The nets that route again stay below the H-tree's layers (M6 and M7): sign-off's routing check
# found rerouted M6 wires under the LEF's wide-wire spacing from the tree's non-default-rule wires,
# where the router's own check reported none.
set eco_top_layer $::env(ECO_MAX_ROUTING_LAYER)
set ::eco_top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$eco_top_layer

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc report_state {stage} {
  foreach corner {slow typical fast} {
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  puts [format "ECO %s: %d slew violations" $stage [sta::max_slew_violation_count]]
}
report_state start

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# THRESHOLD TWINS
# The R, L and SL flavours of a cell share one footprint and pin layout, so a swap keeps every wire.
proc flavour_twin {cell flavour} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base current]} {
    return ""
  }
  if {$current eq $flavour || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]]} {
    return ""
  }
  return ${base}_ASAP7_75t_$flavour
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]]
}

# Cells that drive the data path of a path end, registers left out.
proc path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![is_register $cell]} {
      lappend drivers $cell
    }
  }
  return $drivers
}

# SETUP
# Each cell on a path under the setup margin at SS takes its SLVT twin. The misses of the base
# layout end at the request ports' compare registers and at request queue clock gates, whose
# paths run 230 um from the north ports through 43 compares.
set to_slvt [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend candidates {*}[lmap cell [path_drivers $path_end] {get_full_name $cell}]
  }
  set found 0
  foreach name [lsort -unique $candidates] {
    set cell [get_cells $name]
    set twin [flavour_twin $cell SL]
    if {$twin ne ""} {
      dict set to_slvt $name [get_property $cell ref_name]
      replace_cell $cell $twin
      incr found
    }
  }
  puts "ECO setup pass $pass: $found cells to SLVT"
  if {!$found} {
    break
  }
}
report_state slvt

# A swapped cell on a path that now misses the hold margin at FF goes back to its own flavour.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1] {
  lappend candidates {*}[lmap cell [path_drivers $path_end] {get_full_name $cell}]
}
set restored 0
foreach name [lsort -unique $candidates] {
  if {[dict exists $to_slvt $name]} {
    replace_cell [get_cells $name] [dict get $to_slvt $name]
    dict unset to_slvt $name
    incr restored
  }
}
puts "ECO setup: [dict size $to_slvt] cells to SLVT, $restored restored for hold"

# SLEW
# A driver over the slew limit takes its SLVT twin, and then steps up in drive strength within its
# family while its pins stay over the limit. A driver on the clock network keeps its cell, since a
# new size would move the tree's fixed buffers and their balance; it is logged.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc over_slew {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin slew_max] > $::env(ECO_SLEW_LIMIT)} {
      return 1
    }
  }
  return 0
}
set drive_steps {INV {x1 x2 x3 x4 x5 x6 x8 x11 x13} BUF {x2 x3 x4 x5 x6f x8 x10 x12 x16f}}
set slew_drivers {}
foreach name [slew_pins] {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter direction==output]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[lsearch -exact $slew_drivers [get_full_name $cell]] >= 0} {
    continue
  }
  lappend slew_drivers [get_full_name $cell]
  if {[sta::is_clock $driver]} {
    puts "ECO slew: [get_full_name $cell] drives the clock network and keeps its cell"
    continue
  }
  set start [get_property $cell ref_name]
  set twin [flavour_twin $cell SL]
  if {$twin ne ""} {
    replace_cell $cell $twin
  }
  if {[over_slew $net] && [regexp {^(INV|BUF)(x\d+f?)_(ASAP7_75t_SL)$} [get_property $cell ref_name] -> family size suffix]} {
    set steps [dict get $drive_steps $family]
    foreach larger [lrange $steps [expr {[lsearch $steps $size] + 1}] end] {
      replace_cell $cell ${family}${larger}_$suffix
      if {![over_slew $net]} {
        break
      }
    }
  }
  puts [format "ECO slew: %s from %s to %s, %.1f ps at its worst pin" [get_full_name $cell] $start \
    [get_property $cell ref_name] [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]]
}

# The incremental global route starts after the threshold swaps, which keep every wire, so that
# their nets are not dirty: the router's grid ends at the ECO's top layer, and taking out the usage
# of a dirty net's wire on M6 or M7 stops it on an assertion in removeWireUsage. A driver that the
# slew step gave a larger size has other pins, and its pins are connected again here so that the
# router takes its nets as dirty.
global_route -start_incremental
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [lindex [dict get $cells_before $name] 0] -> before
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> after
  if {$before eq $after} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "ECO slew: the nets of [$inst getName] are marked for the global route"
}

# A register by its RTL name, which its cell's name continues with a '$' and the cell suffix.
proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  error "ECO: no register $name"
}

# CLOCK PIN SLEW
# Each register named in ECO_LEAF_REGISTERS goes to the centre of the other sinks of its clock leaf,
# so that the leaf net loses its long branch. Sign-off names such pins in its clock slew check at TT,
# which this session can't single out from the SS slews. On the base layout
# u_memory_unit.g_column[1].g_row[0].u_row.word[268] lay 68 um from its ten neighbours at 65.2 ps.
set moved_registers 0
foreach name $::env(ECO_LEAF_REGISTERS) {
  set inst [find_register $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  puts "ECO clock slew: $name moved to the centre of its $count leaf neighbours"
  incr moved_registers
  # An input driven by a delay cell or a cell of the weakest drive (x1 and below) gets a buffer
  # beside that cell, which drives the wire to the register's new place. This session reads the
  # base layout's extraction and doesn't see the longer wire. With placement estimates, the move
  # took the scan input behind HB4xp67 hold22328 from 35.9 to 312.7 ps at SS and the data input
  # behind an INVx1 from 71.4 to 241.2 ps (record Top threshold ECO).
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter direction==input] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {[llength $driver] != 1 || ![regexp {^HB|x(1|p\d+)_ASAP7} [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    insert_buffer -buffer_cell $::env(ECO_MOVE_BUFFER) -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_move_buffer -net_name eco_move_net
    puts "ECO clock slew: [get_full_name $pin] behind [get_full_name $driver] takes a $::env(ECO_MOVE_BUFFER) beside it"
  }
}

# HOLD
# An endpoint under the hold margin at FF with ample setup slack takes a delay cell at its pin. The
# base layout's misses are scan inputs behind HB4xp67 cells, where a chain crosses between branches of
# the tree.
set delay_cell $::env(ECO_HOLD_CELL)
unset_dont_use [get_lib_cells */$delay_cell]
set hold_cells 0
foreach pass {1 2} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
      -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name $pin] [get_property $path_end slack]
    }
  }
  set short {}
  foreach {name slack} $ends {
    if {[get_property [get_pins $name] slack_max] < 100} {
      puts "ECO hold: $name left at [format %.1f $slack] ps"
    } else {
      lappend short $name
    }
  }
  foreach name $short {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr hold_cells
  }
}
set_dont_use [get_lib_cells */$delay_cell]
puts "ECO hold: $hold_cells delay cells"

# SCAN OUTPUT BUFFERS
# Scan outputs 0 to 31 leave the slices' chains through test_mode gates, which buffer_ports skips
# because the functional mode holds them constant. Each gate stands up to 280 um from its pin.
# A buffer beside the gate and repeaters on the straight line to the pin, at most ECO_PORT_SEGMENT
# um apart, drive the wire: on M2 to M5 behind one buffer, the pins read up to 815 ps of slew at SS
# in the global route's estimate (record Top threshold ECO).
set port_buffers 0
set port_repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match $::env(ECO_BUFFER_OUTPUTS) [$bterm getName]]} {
    continue
  }
  set port_net [[$bterm getNet] getName]
  set driver [get_pins -quiet -of_objects [get_nets $port_net] -filter direction==output]
  if {$driver eq "" || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set from_x [expr {[$box xMin] / double($dbu)}]
  set from_y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $port_net -location [list $from_x $from_y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr port_buffers
  # Each repeater goes between the last one and the pin, so they are inserted from the gate on.
  set pin_box [$bterm getBBox]
  set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set to_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set segments [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $::env(ECO_PORT_SEGMENT)))}]
  for {set k 1} {$k < $segments} {incr k} {
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $port_net \
      -location [list [expr {$from_x + ($to_x - $from_x) * $k / $segments}] \
        [expr {$from_y + ($to_y - $from_y) * $k / $segments}]] \
      -buffer_name eco_port_repeater -net_name eco_port_net
    incr port_repeaters
  }
}
puts "ECO port buffers: $port_buffers, with $port_repeaters repeaters"
report_state edited

# PLACEMENT
# Only added, resized and moved cells are legalized, each with a free site on both sides.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {!([dict exists $cells_before $name] &&
      [regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [lindex [dict get $cells_before $name] 0] -> before] &&
      [regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> after] && $before eq $after &&
      [lrange [dict get $cells_before $name] 1 2] eq [$inst getLocation])} {
    lappend changed_cells $inst
  }
}
if {[llength $changed_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $changed_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "ECO placement: [llength $changed_cells] cells placed, threshold swaps aside"

# ROUTING
# The nets of every placed cell lose their wires and route again. A stop on a pin without an access
# point (DRT-1231) frees that pin's net and the nets around it, 2 um more on each try, and the route
# runs again. Around the pin, nets with a non-default rule (the tree's root nets and the H-tree) and
# nets whose guides reach above the ECO's top layer keep their wires, so that no freed net routes
# beside the H-tree.
proc free_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
proc keeps_wires {net} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    return 1
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $::eco_top_level} {
      return 1
    }
  }
  return 0
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO route: no instance $name"
  }
  return $inst
}

set rerouted {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[free_net [$iterm getNet]]} {
      lappend rerouted [$iterm getNet]
    }
  }
}
puts "ECO routing: [llength $rerouted] nets lose their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set high [lmap net $rerouted {expr {[keeps_wires $net] ? [$net getName] : [continue]}}]
puts "ECO routing: [llength $high] rerouted nets with a guide above $eco_top_layer or a non-default rule: $high"
# The detailed route runs in the base route's range of layers, on the new guides, which lie below
# the H-tree.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Frees the net of a pin and, within reach (database units) of its cell, every net that fails
# keeps_wires; returns the counts of freed and kept nets.
proc free_around {inst pin_name reach} {
  set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    error "ECO route: no pin [$inst getName]/$pin_name"
  }
  set freed [free_net [$iterm getNet]]
  set kept 0
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [keeps_wires $net]} {
        incr kept
      } else {
        incr freed [free_net $net]
      }
    }
  }
  return [list $freed $kept]
}

# Pins named in ECO_ACCESS_PINS (a register's name without its cell suffix, then the pin) stopped
# an earlier route of this layout on DRT-1231 after about an hour; they are freed as on a first
# retry before the route starts.
foreach name [expr {[info exists ::env(ECO_ACCESS_PINS)] ? $::env(ECO_ACCESS_PINS) : {}}] {
  if {![regexp {^(.+)/([^/]+)$} $name -> register pin_name]} {
    error "ECO route: $name in ECO_ACCESS_PINS is not a register and a pin"
  }
  lassign [free_around [find_register $register] $pin_name [expr {2 * $dbu}]] freed kept
  puts "ECO route: $name, named in ECO_ACCESS_PINS: $freed nets around it route again, $kept keep their wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  set stops [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {!$failed} {
    break
  }
  if {$attempt > 3 || ![llength $stops]} {
    error "ECO route: $message"
  }
  foreach {match inst_name pin_name} $stops {
    lassign [free_around [find_inst $inst_name] $pin_name [expr {2 * $attempt * $dbu}]] freed kept
    puts "ECO route stopped at $inst_name/$pin_name, try $attempt: $freed nets around it route again, $kept keep their wires"
  }
}
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "ECO route: unrouted nets remain"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
