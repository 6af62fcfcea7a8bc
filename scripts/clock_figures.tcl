source [file join [file dirname [info script]] flat_session.tcl]
set summary [required CLOCK_SUMMARY]
set clock_name clk
set max_insertion_ps 595.0
set max_skew_ps 100.0
set max_tap_spread_ps 20.0
set tap_corner slow

# Late arrival of the rising clock edge at a pin, with the SDC's derates. A pin that the clock does not
# reach has no finite arrival.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "FAIL: no clock arrival at [get_full_name $pin] ($value)"
    exit 1
  }
  return $value
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc level_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return slice
    }
  }
  return top
}

# CLOCK PINS
set registers {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend registers $pin
  }
}
set macros [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter is_memory] -filter is_register_clock]
if {![llength $registers] || ![llength $macros]} {
  puts "FAIL: $clock_name reaches [llength $registers] register and [llength $macros] macro clock pins"
  exit 1
}

set arrivals [dict create register {} macro {}]
set by_level [dict create]
foreach {kind pins} [list register $registers macro $macros] {
  foreach pin $pins {
    set time [arrival $pin]
    dict lappend arrivals $kind $time
    dict lappend by_level "[level_of [get_full_name $pin]] $kind" $time
  }
}
set all_pins [concat [dict get $arrivals register] [dict get $arrivals macro]]
set insertion [tcl::mathfunc::max {*}$all_pins]
set skew [spread [dict get $arrivals register]]

# SLICE CLOCK TAPS
# The tap is the slice's clk input. Its arrival is read at the cells that the pin drives inside the slice,
# the latest of them, since a hierarchical pin has no arrival of its own.
set taps [dict create]
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$clock_name]] {
    if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      lappend loads [arrival $pin]
    }
  }
  if {![llength $loads]} {
    puts "FAIL: $slice/$clock_name drives no cell"
    exit 1
  }
  dict set taps $slice [list [tcl::mathfunc::max {*}$loads] [llength $loads]]
}
set tap_spread [spread [lmap {slice tap} $taps {lindex $tap 0}]]

# LIMITS
set failures [lmap entry $unannotated {format "unannotated %s" $entry}]
if {$insertion > $max_insertion_ps} {
  lappend failures [format "insertion delay %.1f ps is over %.0f ps" $insertion $max_insertion_ps]
}
if {$skew > $max_skew_ps} {
  lappend failures [format "register skew %.1f ps is over %.0f ps" $skew $max_skew_ps]
}
if {$corner eq $tap_corner && $tap_spread > $max_tap_spread_ps} {
  lappend failures [format "slice tap spread %.1f ps is over %.0f ps" $tap_spread $max_tap_spread_ps]
}

# REPORT
puts [format "\nClock %s, %s at %s: %d register and %d macro clock pins" $clock_name $mode $corner \
  [llength $registers] [llength $macros]]
puts [format "%-16s %8s %10s %10s" Pins Count "Min ps" "Max ps"]
foreach key [lsort [dict keys $by_level]] {
  set values [dict get $by_level $key]
  puts [format "%-16s %8d %10.1f %10.1f" $key [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-16s %8s %10s %10s" Tap Loads "" "Arrival ps"]
dict for {slice tap} $taps {
  puts [format "%-16s %8d %10s %10.1f" $slice [lindex $tap 1] "" [lindex $tap 0]]
}
puts [format "\nInsertion %.1f ps (limit %.0f), register skew %.1f ps (limit %.0f), tap spread %.1f ps (limit %.0f%s)" \
  $insertion $max_insertion_ps $skew $max_skew_ps $tap_spread $max_tap_spread_ps \
  [expr {$corner eq $tap_corner ? "" : ", judged at $tap_corner only"}]]

set file [open $summary w]
puts $file "{"
puts $file "  \"clock\": \"$clock_name\", \"mode\": \"$mode\", \"corner\": \"$corner\","
puts $file [format "  \"register_pins\": %d, \"macro_pins\": %d," [llength $registers] [llength $macros]]
puts $file [format "  \"insertion_ps\": %.1f, \"skew_ps\": %.1f, \"tap_spread_ps\": %.1f," $insertion $skew $tap_spread]
puts $file "  \"taps_ps\": {[join [lmap {slice tap} $taps {format {"%s": %.1f} $slice [lindex $tap 0]}] {, }]},"
puts $file "  \"failures\": \[[join [lmap failure $failures {format {"%s"} $failure}] {, }]\],"
puts $file "  \"verdict\": \"[expr {[llength $failures] ? "FAIL" : "PASS"}]\""
puts $file "}"
close $file

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CLOCK FIGURES FAIL ($corner)"
  exit 1
}
puts "CLOCK FIGURES PASS ($corner)"
