# HOLD AT THE SLICES' TOKEN INPUTS FROM THE TOP'S PORTS
# The token inputs of u_slice_w0 and u_slice_e0 come from the top's ports, which hold them for 0 ps
# after the mean clock. The slice's budget wants them at least 60 ps after it at FF (-4 ps and 64 ps
# of clock terms) and at most 106 ps after the port's 500 ps at SS (680 ps less 74 ps of terms), so
# the top's delay between port and pin must scale by 0.57 or more from SS to FF. The tree stage's
# hold repair used HB4xp67 cells there, 38 ps at FF and 114 ps at SS (0.33), and the budget check
# then failed 300 of these pins at SS by up to 158.6 ps (record Rebuild of release 1.2). This step
# runs before that repair and builds the delay from SLVT buffers (PORT_HOLD_BUFFER), whose delay
# scales by about 0.65, one buffer a pass at each pin whose hold slack at FF lies under the margin,
# so that the general repair finds these pins met. Only pins that a top port reaches are taken: the
# other slices' token inputs meet their neighbours' outputs on the sender's guarantee.
# Sourced in the tree stage's hook, after the tree and before timing repair.
set port_hold_cell $::env(PORT_HOLD_BUFFER)
set port_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# The hardened blocks' input pins that a net from a port reaches, through up to three buffers.
proc port_hold_reach {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth > 0 && [string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_hold_reach [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_hold_pins {}
foreach port [get_ports $::env(PORT_HOLD_PORTS)] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach name [port_hold_reach $net 3] {
    if {[string match $::env(PORT_HOLD_PINS) $name]} {
      lappend port_hold_pins [get_pins $name]
    }
  }
}
if {![llength $port_hold_pins]} {
  error "port_hold: no pin matching $::env(PORT_HOLD_PINS) is reached from $::env(PORT_HOLD_PORTS)"
}
proc port_hold_short {pins margin} {
  set short {}
  foreach pin $pins {
    if {[get_property $pin slack_min] < $margin} {
      lappend short $pin
    }
  }
  return $short
}
proc port_hold_worst {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts [format "Port hold: %d pins, worst hold slack %.1f ps" [llength $port_hold_pins] [port_hold_worst $port_hold_pins]]
set port_hold_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set pass 1} {$pass <= 12} {incr pass} {
  set short [port_hold_short $port_hold_pins $port_hold_margin]
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    # Each buffer goes at the pin, between the last one and the pin, so that the chain ends there.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_hold_cell -load_pins $pin -location $location \
      -buffer_name port_hold -net_name port_hold_net
    incr port_hold_count
  }
  puts [format "Port hold pass %d: %d pins short, worst hold slack now %.1f ps" $pass [llength $short] \
    [port_hold_worst $port_hold_pins]]
}
set short [port_hold_short $port_hold_pins $port_hold_margin]
puts [format "Port hold: %d %s buffers, %d pins still under the %.0f ps margin" $port_hold_count $port_hold_cell \
  [llength $short] $port_hold_margin]
