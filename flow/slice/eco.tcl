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
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read. Given ECO_SPEF_DIR, each corner reads sign-off's own extraction of the base database
# and the SDC comes after it, so that the repair sees the reference register and the slack that
# sign-off reports. Without it, the flow's one extraction serves all three corners and the SDC comes
# first, as in the round that made the release's slice: read before the parasitics, the SDC picks
# its register from unannotated clock arrivals.
set ::clock_tree_built 1
set ::sdc_mode func
set spef_names {slow SS typical TT fast FF}
set signoff_extraction [env_var_exists_and_non_empty ECO_SPEF_DIR]
if {!$signoff_extraction} {
  read_sdc $::env(CONSTRAINTS_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  if {$signoff_extraction} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef
  } else {
    read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
  }
}
if {$signoff_extraction} {
  read_sdc $::env(CONSTRAINTS_FILE)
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
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 6}]
# With ECO_SKIP_SIZING set, the step is left out: every resized cell's nets route again, and in the
# fifth slice round the one cell that sizing changed, and the drivers that the slew step stepped up,
# took high-fanout nets with them (slew up to 0.336 ns on scan enable pins at FF after the route).
if {![env_var_exists_and_non_empty ECO_SKIP_SIZING]} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp -verbose
}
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
# A cell's origin stands for its pins, as in the round that made the release's slice. With
# ECO_PIN_LOCATION set, each pin counts at the centre of its own shapes: a macro's origin is its
# corner, up to 90 um from the pin, and the top ECO's one repair run put the delay cells of the
# slices' token inputs there (setup -502.3 ps at SS, 16 capacitance violations).
proc location_of {pins} {
  set x 0.0
  set y 0.0
  set pin_centre [env_var_exists_and_non_empty ECO_PIN_LOCATION]
  foreach pin $pins {
    if {$pin_centre} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
# DELAY CELLS OF EARLIER ROUNDS
# With ECO_DELAY_FIT set, a delay cell of an earlier round whose loads miss the setup margin steps
# down in size while they do, and goes if even the smallest leaves them there; a cell whose loads
# then fall under the hold margin gets the smallest back, at its loads. In the second round's
# sign-off one HB2xp67 that legalisation had put 12 fF of wire away from way 2's ce_in left that pin
# at -58.7 ps of setup at SS, with 79 ps of hold slack at FF.
set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc worst_of_pins {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
set delays_fitted 0
set delays_dropped 0
if {[env_var_exists_and_non_empty ECO_DELAY_FIT]} {
  unset_dont_use $delay_cells
  foreach cell [get_cells -quiet * -filter "ref_name =~ HB*xp67_ASAP7_75t_R"] {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter direction==output]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter direction==input]
    if {![llength $loads] || [worst_of_pins $loads slack_max] >= $setup_margin} {
      continue
    }
    set size [lsearch $delay_sizes [get_property $cell ref_name]]
    set start [worst_of_pins $loads slack_max]
    while {[worst_of_pins $loads slack_max] < $setup_margin && $size > 0} {
      incr size -1
      replace_cell $cell [lindex $delay_sizes $size]
    }
    if {[worst_of_pins $loads slack_max] < $setup_margin} {
      set load_names [lmap pin $loads {get_full_name $pin}]
      remove_buffers $name
      set loads [get_pins $load_names]
      if {[worst_of_pins $loads slack_min] < $hold_margin} {
        insert_buffer -buffer_cell [lindex $delay_sizes 0] -load_pins $loads -location [location_of $loads] \
          -buffer_name eco_fit -net_name eco_fit_net
        puts [format "ECO delay fit: %s kept as HB1xp67 at its loads, setup %.1f to %.1f ps" $name $start \
          [worst_of_pins $loads slack_max]]
      } else {
        incr delays_dropped
        puts [format "ECO delay fit: %s taken out, setup %.1f to %.1f ps, hold %.1f ps" $name $start \
          [worst_of_pins $loads slack_max] [worst_of_pins $loads slack_min]]
      }
    } else {
      puts [format "ECO delay fit: %s to %s, setup %.1f to %.1f ps" $name [lindex $delay_sizes $size] $start \
        [worst_of_pins $loads slack_max]]
    }
    incr delays_fitted
  }
  puts "ECO delay fit: $delays_fitted cells under the setup margin, $delays_dropped taken out"
  set_dont_use $delay_cells
  eco_figures fitted
}

# With ECO_SLEW_LIMIT set (ps), the session holds every pin to that tighter slew limit from here on,
# so that the long-wire and delay-cell steps also split nets that lie just under the kit's 320 ps,
# which a route in place can push over it: the fourth slice round's sign-off found _11192_/A at
# 0.324 ns after its route, and the first try of the fifth, which set the limit only after the
# long-wire step, left three loads of a 55-pin net at 0.3201 ns at FF.
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}
set late [dict create]
# With ECO_SLEW_DRIVERS set, a driver pin over the limit counts as well, with all the loads of its
# net as late loads: on the top two buffers' outputs stayed at 0.336 ns after the wire step.
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "input"} {
    dict lappend late $net_name $pin
  } elseif {[env_var_exists_and_non_empty ECO_SLEW_DRIVERS] && [get_property $pin direction] eq "output"
      && ![dict exists $late $net_name]} {
    set loads [get_pins -of_objects [get_nets $net_name] -filter direction==input]
    if {[llength $loads]} {
      dict set late $net_name $loads
    }
  }
}
# SETUP MISSES ON LONG WIRES
# With ECO_SETUP_WIRE set (ps), an endpoint under the setup margin at SS whose own wire from its driver
# takes at least that long is a late load of its net as well, so that the step below splits that wire
# halfway. In the rebuilt slice's fifth round, sign-off read -17.0 ps at SS into the gate enable of
# u_tracker.g_payload[11]: 42.0 ps of the path lay on the 88 um wire from the enable logic beside the
# ports to the gate, whose 126 ps of slew also cost the gate 58 ps of setup time.
set setup_wires 0
if {[env_var_exists_and_non_empty ECO_SETUP_WIRE]} {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter direction==output]
    if {[llength $driver] != 1} {
      continue
    }
    set wire 0.0
    foreach edge {rise fall} {
      set wire [expr {max($wire, [get_property $pin arrival_max_$edge] - [get_property $driver arrival_max_$edge])}]
    }
    if {$wire < $::env(ECO_SETUP_WIRE)} {
      continue
    }
    if {![dict exists $late $net_name] || [lsearch -exact [lmap p [dict get $late $net_name] {get_full_name $p}] \
        [get_full_name $pin]] < 0} {
      dict lappend late $net_name $pin
    }
    incr setup_wires
    puts [format "ECO setup wire: %s, %.1f ps of setup slack, %.1f ps on its wire from %s" [get_full_name $pin] \
      [get_property $pin slack_max] $wire [get_full_name $driver]]
  }
}
puts "ECO setup wires: $setup_wires endpoints"
# ECO_WIRE_BUFFER names the buffer cell; BUFx4_ASAP7_75t_L otherwise, as in the round that made the
# release's slice. On the top's spine wires a BUFx4 took 70 ps to drive 15 fF.
set wire_buffer_cell [expr {[env_var_exists_and_non_empty ECO_WIRE_BUFFER] ? $::env(ECO_WIRE_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set wire_buffers 0
# With ECO_SLEW_UPSIZE set, a net driven by a buffer or an inverter first has its driver stepped up in
# drive strength, within its family and threshold, until its late loads meet the slew limit, and gets
# a wire buffer only if none does and a load lies over the kit's 320 ps. In the fifth slice round's second try a BUFx4 that split the late
# loads of a 55-pin net behind a BUFx10 added 132 ps to the grant_valid paths, and sign-off then read
# setup -10.0 ps at SS.
set slew_target [expr {[env_var_exists_and_non_empty ECO_SLEW_LIMIT] ? $::env(ECO_SLEW_LIMIT) : 320.0}]
set driver_sizes [dict create \
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} \
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}]
proc upsize_driver {driver pins} {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} {
    return 0
  }
  set sizes [dict get $::driver_sizes $family]
  set index [lsearch $sizes $size]
  if {$index < 0} {
    return 0
  }
  foreach larger [lrange $sizes [expr {$index + 1}] end] {
    set lib_cell [get_lib_cells -quiet */${family}${larger}_$suffix]
    if {![llength $lib_cell]} {
      continue
    }
    replace_cell $cell ${family}${larger}_$suffix
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $::slew_target} {
      puts [format "ECO slew: %s from %s to %s, late loads at %.1f ps" [get_full_name $cell] $master \
        [get_property $cell ref_name] $worst]
      return 1
    }
  }
  replace_cell $cell $master
  return 0
}
set drivers_upsized 0
dict for {net pins} $late {
  set driver [get_pins -of_objects [get_nets $net] -filter direction==output]
  if {$driver eq ""} {
    continue
  }
  if {[env_var_exists_and_non_empty ECO_SLEW_UPSIZE]} {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {[upsize_driver $driver $pins]} {
      incr drivers_upsized
      continue
    }
    # Under the kit's 320 ps a net keeps its wire: the session can't time a new buffer's wires
    # (EST-0027), and in the fifth round's second try such a buffer took the grant_valid paths from
    # +14.5 ps in the session's reading to -10.0 ps in sign-off.
    if {$worst < 320.0} {
      continue
    }
  }
  lassign [location_of $pins] load_x load_y
  lassign [location_of $driver] driver_x driver_y
  set middle [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
  insert_buffer -buffer_cell $wire_buffer_cell -load_pins $pins -location $middle \
    -buffer_name eco_wire_buffer -net_name eco_wire_net
  incr wire_buffers
}
puts "ECO long wires: $wire_buffers buffers, $drivers_upsized drivers upsized"

# CLOCK DELAY FOR EARLY CAPTURING REGISTERS
# The top's setup misses end at registers whose leaves arrive up to 104 ps before the register that
# the port budgets count from (u_response_merge.rsp_data[54] at 386 ps against 490 ps at SS), behind
# 0.45 ns of input budget and the port's fan-out logic. With ECO_CLOCK_SKEW set, each leaf net with a
# setup miss at SS gets BUFx8 clock buffers in front of all its registers, one at a time, as the
# tree's own leaf delay cells are, while its worst capture slack improves, the worst setup slack of
# the paths that its registers launch stays above the setup margin and the hold slack into them at
# FF and TT stays above the hold margin. A leaf with the port budgets' reference register, or with a
# load that is no register clock pin, stays as it is. With ECO_SKEW_GATES set as well, a setup miss at
# a clock gate's enable counts at the gate's clock pin, and a leaf whose loads are all clock gates'
# clock pins takes the buffers in front of them, judged on the registers below the gates: in the
# rebuilt slice's sixth round, sign-off read -18.1 ps at SS into u_tracker.g_payload[11]'s gate
# enable, 59 ps of it on the wire from the enable logic beside the ports, with 190 ps of hold slack
# at the enable and 363.5 ps of setup slack on the paths that the gate's 97 registers launch.
set skew_buffers 0
set skew_leaves 0
if {[env_var_exists_and_non_empty ECO_CLOCK_SKEW]} {
  # The capture slack that the step aims for: ECO_SKEW_MARGIN, or the setup margin.
  set skew_margin [expr {[env_var_exists_and_non_empty ECO_SKEW_MARGIN] ? $::env(ECO_SKEW_MARGIN) : $setup_margin}]
  set reference_pins {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend reference_pins [lindex [split $key ,] 1]
  }
  # Leaves whose capture slack falls under the margin once others have moved are found by the next
  # pass, up to three.
  proc setup_leaves {} {
    set leaf_ends [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::skew_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set end_cell [get_cells -of_objects $end_pin]
      set clock_pin [get_pins -quiet -of_objects $end_cell -filter is_register_clock]
      if {![llength $clock_pin] && [env_var_exists_and_non_empty ECO_SKEW_GATES] && [is_clock_gate $end_cell]} {
        set clock_pin [get_pins -of_objects $end_cell -filter "name == CLK"]
      }
      if {[llength $clock_pin] != 1} {
        continue
      }
      dict lappend leaf_ends [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $end_pin]
    }
    return $leaf_ends
  }
  proc is_clock_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
  }
  # The register clock pins that a clock gate's output reaches through the buffers below it.
  proc gated_register_clocks {gate} {
    set found {}
    set frontier [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach pin [get_pins -of_objects $net -filter direction==input] {
          if {[llength [get_pins -quiet $pin -filter is_register_clock]]} {
            lappend found $pin
            continue
          }
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter direction==output] {
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} {
              lappend next $output_net
            }
          }
        }
      }
      set frontier $next
    }
    return $found
  }
  proc worst_capture {ends} {
    set worst ""
    foreach name $ends {
      set slack [get_property [get_pins $name] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  proc worst_of {paths} {
    set worst 1e30
    foreach path_end $paths {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return $worst
  }
  proc launch_slack {clock_loads} {
    return [worst_of [find_timing_paths -from $clock_loads -path_delay max -scenes slow \
      -group_path_count 1 -endpoint_path_count 1]]
  }
  # An endpoint whose setup slack covers a delay cell for its hold miss, by the hold step's own
  # guard below, is left out, since that step mends it. On the top, the scan inputs from the
  # chain's previous flop had limited the response registers' clock delay to nothing.
  proc hold_slack {registers} {
    set hold 1e30
    foreach corner {fast typical} {
      # Path ends do not survive a later slack query, so they are read out first.
      set ends {}
      foreach path_end [find_timing_paths -to $registers -path_delay min -scenes $corner \
          -group_path_count 200 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
      }
      foreach end $ends {
        lassign $end name slack
        set setup [get_property [get_pins $name] slack_max]
        if {$setup >= 4 * ($::hold_margin - $slack) + $::setup_margin} {
          continue
        }
        set hold [expr {min($hold, $slack)}]
      }
    }
    return $hold
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pass_buffers $skew_buffers
    dict for {leaf ends} [setup_leaves] {
      set loads [get_pins -of_objects [get_nets $leaf] -filter direction==input]
      set registers [get_cells -of_objects $loads]
      set clock_loads [get_pins -quiet -of_objects $registers -filter is_register_clock]
      set gates {}
      foreach cell $registers {
        if {[is_clock_gate $cell]} {
          lappend gates $cell
        }
      }
      if {[llength $clock_loads] != [llength $loads] && [env_var_exists_and_non_empty ECO_SKEW_GATES]
          && [llength $gates] == [llength $loads]} {
        set clock_loads {}
        foreach gate $gates {
          lappend clock_loads {*}[gated_register_clocks $gate]
        }
        set registers [get_cells -of_objects $clock_loads]
      } elseif {[llength $clock_loads] != [llength $loads]} {
        puts "ECO clock delay: $leaf skipped, it has loads that are no register clock pins"
        continue
      }
      set reference 0
      foreach pin [concat $loads $clock_loads] {
        if {[get_full_name $pin] in $reference_pins} {
          set reference 1
        }
      }
      if {$reference} {
        puts "ECO clock delay: $leaf skipped, it clocks the port budgets' reference register"
        continue
      }
      set start [worst_capture $ends]
      set steps 0
      set reason "limit of 6 buffers"
      while {$steps < 6} {
        set before [worst_capture $ends]
        if {$before >= $skew_margin} {
          set reason "capture slack above the margin"
          break
        }
        # A register that already misses a margin may keep its miss, but not make it worse.
        set launch_floor [expr {min($setup_margin, [launch_slack $clock_loads])}]
        set hold_floor [expr {min($hold_margin, [hold_slack $registers])}]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -location [location_of $loads] \
          -buffer_name eco_clock_delay -net_name eco_clock_delay_net
        set added_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
          -filter direction==output]]
        set after [worst_capture $ends]
        set launch [launch_slack $clock_loads]
        set hold [hold_slack $registers]
        if {$after <= $before || $launch < $launch_floor || $hold < $hold_floor} {
          set reason [format "capture %.1f to %.1f ps, launch %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
            $before $after $launch $launch_floor $hold $hold_floor]
          set added_name [get_full_name $added_cell]
          remove_buffers $added_name
          if {[get_cells -quiet $added_name] ne ""} {
            error "ECO: clock delay buffer $added_name could not be taken out"
          }
          break
        }
        incr steps
        incr skew_buffers
      }
      if {$steps} {
        incr skew_leaves
      }
      puts [format "ECO clock delay, pass %d: %s, %d registers, %d buffers, capture slack %.1f to %.1f ps; stopped: %s" \
        $pass $leaf [llength $loads] $steps $start [worst_capture $ends] $reason]
    }
    if {$skew_buffers == $pass_buffers} {
      break
    }
  }
  puts "ECO clock delay: $skew_buffers buffers on $skew_leaves leaves"
  eco_figures skewed
}

# OUTPUT PORTS
# ECO_BUFFER_OUTPUTS names output ports (a glob) that get a buffer of their own beside the logic cell
# that drives them, as sign-off asks of every digital port. On the top these are the scan outputs
# behind the test_mode gates, which synthesis put after the flow's port buffers.
set port_buffers 0
if {[env_var_exists_and_non_empty ECO_BUFFER_OUTPUTS]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"
        || ![string match $::env(ECO_BUFFER_OUTPUTS) [$bterm getName]]} {
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    set drivers [get_pins -quiet -of_objects $net -filter direction==output]
    if {[llength $drivers] != 1} {
      continue
    }
    set master [get_property [get_cells -of_objects $drivers] ref_name]
    if {[string match BUF* $master] || [string match fpi_slice* $master] || [string match fakeram* $master]} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [location_of $drivers] \
      -buffer_name eco_port_buffer
    incr port_buffers
  }
}
puts "ECO output ports: $port_buffers buffers"

# HOLD
# repair_timing -hold puts its cells on shared nets, where they cost setup on other paths. Each miss
# gets one delay cell of its own in front of its pin instead, sized to the miss. A delay cell is
# about four times slower at SS than at FF, and the new wire has no parasitics here, so endpoints
# with less than four times the miss and the setup margin in setup slack stay as they are.
# find_timing_paths takes -slack_max in the session's unit, ps. The first round gave it the margin in
# seconds, so that it found only negative slacks and the margin applied to them alone; with
# ECO_MARGIN_FILTER set, the misses are all endpoints within the margin.
# With ECO_HOLD_FILTER set (in ps), the misses are the endpoints under that slack, and each is lifted
# to the margin: in the third slice round's sign-off 2 endpoints missed by up to 1.1 ps and 131 more
# lay within 4 ps, where a reroute in place moves slacks by about that much.
proc hold_misses {corner margin} {
  set misses {}
  set limit [expr {[env_var_exists_and_non_empty ECO_MARGIN_FILTER] ? $margin : $margin * 1e-12}]
  if {[env_var_exists_and_non_empty ECO_HOLD_FILTER]} {
    set limit $::env(ECO_HOLD_FILTER)
  }
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $limit \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]]
  }
  return $misses
}
# ECO_HOLD_MARGIN_BLOCK sets a larger margin for the input pins of hardened blocks. At the top, flat
# timing read the spine's credit paths into u_slice_e2 17 ps worse than the slice's timing view did
# (-19.7 ps against -2.7 ps at FF).
set block_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN_BLOCK] ? $::env(ECO_HOLD_MARGIN_BLOCK) : $hold_margin}]
proc pin_margin {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [expr {[[$inst getMaster] isBlock] ? $::block_margin : $::hold_margin}]
}
# The data pins of the worst hold path into an endpoint, from the endpoint back to its start, and
# that start: the launching register's clock pin or an input port. The path's own pin list runs on
# through the launch clock's tree, which the search must not take: the first try of the fourth slice
# round put delay cells on clock buffers' inputs.
proc hold_data_path {pin corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
  if {$path_end eq ""} {
    return {}
  }
  # The endpoint itself is taken without the test: an output port endpoint is a top-level port, and the
  # search stopped on it with no data pin, so that no output could take its delay cell up its path (the
  # rebuilt slice's rounds 4 and 5 kept unlock_id[0] at -3.2 ps of hold at FF with 333 ps of setup
  # slack at SS on its path).
  set pins [[$path_end path] pins]
  set data [lrange $pins 0 0]
  foreach candidate [lrange $pins 1 end] {
    if {[$candidate is_top_level_port] || [llength [get_pins -quiet $candidate -filter is_register_clock]]} {
      return [list $data $candidate]
    }
    lappend data $candidate
  }
  return {}
}
# Whether the worst hold path into an endpoint starts at an input port.
proc hold_from_port {pin corner} {
  lassign [hold_data_path $pin $corner] data start
  return [expr {$start ne "" && [$start is_top_level_port]}]
}
# The input pin on the worst hold path into an endpoint, nearest the path's start and short of the
# endpoint, whose setup slack is at least the given one; none if no such pin lies on a cell's input.
# Nearest the start, a port's delay cell goes before the port buffer and delays every branch of the
# port into the endpoint. In the third slice round's first try the pin nearest the endpoint took one
# branch of rsp_credit[1] only, and another branch then set a miss 1.7 ps worse.
proc hold_path_pin {pin corner needed} {
  lassign [hold_data_path $pin $corner] data start
  foreach candidate [lreverse [lrange $data 1 end]] {
    if {[get_property $candidate direction] ne "input"} {
      continue
    }
    if {[get_property $candidate slack_max] >= $needed} {
      return $candidate
    }
  }
  return ""
}
# Steps a delay cell down in size while its endpoint's setup slack is under the setup margin, and
# takes it out if even the smallest leaves it there. Returns whether the cell stays.
proc fit_delay_cell {cell pin size} {
  while {[get_property $pin slack_max] < $::setup_margin && $size > 0} {
    incr size -1
    replace_cell $cell [lindex $::delay_sizes $size]
  }
  if {[get_property $pin slack_max] < $::setup_margin} {
    remove_buffers [get_full_name $cell]
    incr ::delays_removed
    return 0
  }
  return 1
}
unset_dont_use $delay_cells
set delay_count 0
set delays_removed 0
# With ECO_HOLD_PASSES set, the step runs that many times, so that an endpoint that a later cell
# pushed under the margin is found again: the third slice round's first routed try left one at -0.4 ps
# in its own reading.
set hold_passes [expr {[env_var_exists_and_non_empty ECO_HOLD_PASSES] ? $::env(ECO_HOLD_PASSES) : 1}]
# With ECO_HOLD_PORT_FIRST set, a miss whose worst path starts at an input port takes the path step
# (ECO_HOLD_PATH) whatever its endpoint's setup slack, so that one cell before the port's buffer
# serves every register that the port reaches: req_location[15] alone reaches the location bits of
# all twelve tracker entries.
set port_first [env_var_exists_and_non_empty ECO_HOLD_PORT_FIRST]
for {set pass 0} {$pass < $hold_passes} {incr pass} {
set delayed [dict create]
foreach corner {fast typical} {
  foreach name [hold_misses $corner [expr {max($hold_margin, $block_margin)}]] {
    # ECO_HOLD_SKIP names endpoints (a glob) that keep their misses for a fix at their cause.
    if {[env_var_exists_and_non_empty ECO_HOLD_SKIP] && [string match $::env(ECO_HOLD_SKIP) $name]} {
      continue
    }
    # An output port that misses its own hold budget takes its delay cell up its path, since it is no
    # cell's pin.
    set pin [get_pins -quiet $name]
    set output_port [expr {![llength $pin]}]
    if {$output_port} {
      set pin [get_ports $name]
      set margin $hold_margin
    } else {
      set margin [pin_margin $pin]
    }
    set hold [expr {[get_property $pin slack_min] - $margin}]
    set setup [get_property $pin slack_max]
    if {[dict exists $delayed $name] || $hold >= 0} {
      continue
    }
    if {$output_port} {
      set setup [expr {-1.0e6}]
    }
    # With ECO_HOLD_PATH set, an endpoint whose setup slack can't take the delay cell gets it further
    # up its worst hold path instead, at the input pin nearest the path's start whose setup slack can. In
    # the second slice round's sign-off, rsp_credit[1] missed hold into u_response.credit_q[1][1] by
    # 13.1 ps at FF, and the register's D pin had 59.5 ps of setup slack at SS from the internal read
    # path, which its port path does not share.
    if {$setup < 4 * -$hold + $setup_margin || ($port_first && [hold_from_port $pin $corner])} {
      if {![env_var_exists_and_non_empty ECO_HOLD_PATH]} {
        continue
      }
      set upstream [hold_path_pin $pin $corner [expr {4 * -$hold + $setup_margin}]]
      if {$upstream eq ""} {
        puts [format "ECO hold path: %s keeps %.1f ps, no pin on its path has the setup slack" $name $hold]
        continue
      }
      set size [expr {min(3, int(-$hold / 10))}]
      insert_buffer -buffer_cell [lindex $delay_sizes $size] -load_pins $upstream -location [location_of $upstream] \
        -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
      dict set delayed $name 1
      incr delay_count
      puts [format "ECO hold path: %s, %s at %s, hold %.1f to %.1f ps" $name [lindex $delay_sizes $size] \
        [get_full_name $upstream] $hold [expr {[get_property $pin slack_min] - $margin}]]
      continue
    }
    set size [expr {min(3, int(-$hold / 10))}]
    insert_buffer -buffer_cell [lindex $delay_sizes $size] -load_pins $pin -location [location_of $pin] \
      -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    dict set delayed $name 1
    # Where the cell sits on a long wire, it can cost more than four times its fast delay at SS: the
    # second slice round's reading went from +12.7 ps to -79.7 ps of setup at SS. With
    # ECO_HOLD_SETUP_CHECK set, a cell that leaves its endpoint less than the setup margin steps down
    # in size, and goes again if even the smallest does.
    if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_CHECK]} {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output]]
      if {![fit_delay_cell $cell $pin $size]} {
        continue
      }
    }
    incr delay_count
    # With ECO_HOLD_CHAIN set, a pin that still misses the margin gets up to two more delay cells, each
    # in front of the last, while its setup stays above the setup margin. One HB4xp67 gives about
    # 25 ps at FF, and the token inputs of the slice missed by up to 37 ps with the margin.
    if {[env_var_exists_and_non_empty ECO_HOLD_CHAIN]} {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==output]]
      set head [get_pins -of_objects $cell -filter direction==input]
      for {set link 1} {$link < 3} {incr link} {
        set hold [expr {[get_property $pin slack_min] - $margin}]
        if {$hold >= 0 || [get_property $pin slack_max] < 4 * -$hold + $setup_margin} {
          break
        }
        set size [expr {min(3, int(-$hold / 10))}]
        insert_buffer -buffer_cell [lindex $delay_sizes $size] -load_pins $head -location [location_of $pin] \
          -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
        set driver [get_pins -of_objects [get_nets -of_objects $head] -filter direction==output]
        set cell [get_cells -of_objects $driver]
        set head [get_pins -of_objects $cell -filter direction==input]
        if {![fit_delay_cell $cell $pin $size]} {
          break
        }
        incr delay_count
      }
    }
  }
}
}
puts "ECO hold: $delay_count delay cells, $delays_removed taken out again for setup"

# SCAN ENABLE IN SHIFT
# Shift times scan_en as data against the same -10 ps budget as the other inputs, and its tree reaches
# the nearest SE pins sooner than the clock reaches the latest registers. With ECO_SHIFT_HOLD set, the
# session frees scan_en, and delay cells between the port and its buffer take the worst scan_en hold
# slack of the fast and typical corners above the hold margin. test_mode stays low here: held high,
# it holds the clock gates' test enables at 1, and OpenSTA then passes no clock edge through them,
# which would leave the registers behind them out of the count. Their clock arrival is the same in
# both modes. Setup in shift has the rest of the 10 ns period, and func holds scan_en low.
proc scan_en_hold {} {
  set worst ""
  foreach corner {fast typical} {
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set scan_en_cells 0
if {[env_var_exists_and_non_empty ECO_SHIFT_HOLD]} {
  unset_case_analysis [get_ports scan_en]
  set slack [scan_en_hold]
  if {$slack eq ""} {
    error "ECO: no timed path from scan_en"
  }
  puts [format "ECO scan_en start: hold %.1f ps" $slack]
  set port_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
  set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter direction==input]]
  if {[llength $port_buffer] != 1} {
    error "ECO: scan_en drives [llength $port_buffer] cells, not one port buffer"
  }
  # Each delay cell goes between the port and the chain that it starts, so that the port's buffer
  # still drives the tree and each delay cell drives one input.
  set head [get_pins -of_objects $port_buffer -filter direction==input]
  while {$slack < $hold_margin && $scan_en_cells < 6} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $head -location [location_of $head] \
      -buffer_name eco_scan_en_$scan_en_cells -net_name eco_scan_en_net_$scan_en_cells
    # insert_buffer appends a number to the name that it is given, so the new cell is found as the
    # driver of the pin that it now feeds.
    set driver [get_pins -of_objects [get_nets -of_objects $head] -filter direction==output]
    set head [get_pins -of_objects [get_cells -of_objects $driver] -filter direction==input]
    incr scan_en_cells
    set slack [scan_en_hold]
  }
  puts [format "ECO scan_en: %d delay cells, hold %.1f ps" $scan_en_cells $slack]
  set_case_analysis 0 [get_ports scan_en]
}
set_dont_use $delay_cells

# With ECO_SLEW_DRIVERS set, a delay cell whose output is over the slew limit gets a BUFx4 between it
# and its load, at the load: on the top, one HB4xp67 before a slice pin read 0.423 ns.
set delay_buffers 0
if {[env_var_exists_and_non_empty ECO_SLEW_DRIVERS]} {
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"
        || ![string match eco_hold* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==input]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [location_of $loads] \
      -buffer_name eco_delay_buffer -net_name eco_delay_buffer_net
    incr delay_buffers
  }
  puts "ECO delay cell outputs: $delay_buffers buffers"
}
eco_figures final

# With ECO_REPAIR_ONLY set, the session reports the worst paths of the repaired netlist and stops
# before placement, to judge a repair before its routing.
if {[env_var_exists_and_non_empty ECO_REPAIR_ONLY]} {
  foreach corner {slow fast} side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout}
  }
  report_check_types -max_slew -max_capacitance -violators
  exit
}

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
# With ECO_PAD_NEW set, each added cell keeps a site free on both sides, so that it does not abut a
# locked cell whose pin it could leave without an access point: the second slice round stopped twice
# on the SE pin of a scan flop beside new cells (DRT-1231).
set padded {}
if {[env_var_exists_and_non_empty ECO_PAD_NEW]} {
  foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  puts "ECO padding: [llength $padded] added cells"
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
# Cells near a new or resized cell can lose the access points of their pins, which stops the router
# (DRT-1231). Their nets route again too. With a full reroute these are the cells within 1 um in the
# same row, as in the round that made the release's slice. Routed in place, they are the cells within
# 2 um in the same row and the rows above and below, since the second slice round stopped so on SE
# pins with the narrower reach; it stopped again with this one (record ECO, second round).
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($full_reroute ? 1.0 : 2.0) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_around [expr {$full_reroute ? 0 : 1}]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [dict get $insts_after $name]} {
    set box [$inst getBBox]
    lappend touched [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows_around * $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows_around * $row_height}]]
  }
}
# With ECO_KEEP_CLOCKS set, a neighbour's clock net keeps its wires, and so does one around a pin
# without an access point: in the third slice round's first try, leaf nets routed again in place
# left five register clock pins over the 60 ps clock slew limit at TT. With ECO_NEIGHBOUR_MAX_PINS
# set, so does a neighbour's net with more pins than that: in the same try, scan enable nets routed
# again in place left 20 SE pins up to 0.341 ns of slew at SS, against 0.32 ns.
set keep_clocks [env_var_exists_and_non_empty ECO_KEEP_CLOCKS]
set neighbour_max_pins [expr {[env_var_exists_and_non_empty ECO_NEIGHBOUR_MAX_PINS] ? $::env(ECO_NEIGHBOUR_MAX_PINS) : 0}]
proc kept_neighbour_net {net} {
  if {$::keep_clocks && [$net getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {$::neighbour_max_pins > 0 && [llength [$net getITerms]] > $::neighbour_max_pins}]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach area $touched {
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 > $ay0 && $y0 < $ay1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![kept_neighbour_net $net]} {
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

# ECO_FREE_PINS_FILE names pins (instance/pin, one a line, # for comments) where an earlier run of
# the same stage stopped without an access point (DRT-1231). Each such pin's own net, and the nets of
# the cells within 2 um and one row around it under the neighbour rule above, route again from the
# start. The stage's edits are the same from run to run, and so are those pins: the top's second
# run stopped at the second of the two pins named in its first stop, on a scan enable net of more
# than 8 pins, which the retries below had kept.
# A pin by its name as the router prints it (brackets escaped, as in the database) or as written.
proc find_pin {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
    set iterm [$::block findITerm $form]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
if {[env_var_exists_and_non_empty ECO_FREE_PINS_FILE]} {
  set pins_file [open $::env(ECO_FREE_PINS_FILE)]
  set freed_pins 0
  foreach line [split [read $pins_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set iterm [find_pin $line]
    if {$iterm eq "NULL"} {
      error "ECO: no pin $line to free"
    }
    set own [$iterm getNet]
    if {$own ne "NULL" && [$own getWire] ne "NULL"} {
      odb::dbWire_destroy [$own getWire]
      incr freed_pins
    }
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set box [[$iterm getInst] getBBox]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - 2 * $dbu || [$obox xMin] > [$box xMax] + 2 * $dbu ||
          [$obox yMax] <= [$box yMin] - $row_height || [$obox yMin] >= [$box yMax] + $row_height} {
        continue
      }
      foreach other_iterm [$other getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![kept_neighbour_net $net]} {
          odb::dbWire_destroy [$net getWire]
          incr freed_pins
        }
      }
    }
  }
  close $pins_file
  puts "ECO free pins: $freed_pins nets routed again around the pins of $::env(ECO_FREE_PINS_FILE)"
}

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
# Should a pin still find no access point, every signal net loses its wires and routes again from
# a new global route. Along the kept guides of the incremental one, the second slice round ended
# with 334 markers after 64 iterations.
# With ECO_ACCESS_RETRY set, a pin without an access point first has the wires of its own cell's nets
# and of the cells within 2 um and one row around it taken out, and the route runs again, up to four
# times.
proc route_once {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}
proc free_around {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name to free"
  }
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  set ax0 [expr {[$box xMin] - $reach}]
  set ax1 [expr {[$box xMax] + $reach}]
  set ay0 [expr {[$box yMin] - $row_height}]
  set ay1 [expr {[$box yMax] + $row_height}]
  set freed 0
  foreach other [$::block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $ax0 || [$obox xMin] > $ax1 || [$obox yMax] <= $ay0 || [$obox yMin] >= $ay1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![kept_neighbour_net $net]} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}
lassign [route_once $route_args] failed message text
# With ECO_ACCESS_OWN_NETS set as well, every pin that the stop names is freed, its own net too
# whatever its size: the top's second run named two pins in one stop, and retried three times on
# the second with 0 wires taken out, all of them kept as neighbour nets of more than 8 pins.
if {$failed && [env_var_exists_and_non_empty ECO_ACCESS_RETRY]} {
  for {set retry 1} {$failed && $retry <= 4} {incr retry} {
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
      break
    }
    if {[env_var_exists_and_non_empty ECO_ACCESS_OWN_NETS]} {
      set freed 0
      foreach {match name pin} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text] {
        set freed [expr {$freed + [free_around $name]}]
        set iterm [find_pin $name/$pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$iterm getNet] getWire]
          incr freed
        }
        puts "ECO route stopped at $name/$pin without an access point"
      }
    } else {
      set freed [free_around $inst_name]
    }
    puts "ECO route stopped at $inst_name without an access point; retry $retry with $freed wires taken out around it"
    lassign [route_once $route_args] failed message text
  }
}
if {$failed} {
  puts "ECO route stopped ($message), so every signal net routes again from a new global route"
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
