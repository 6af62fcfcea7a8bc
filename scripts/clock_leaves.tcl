# Clock arrivals of the top's own registers on clk, by leaf driver, for the diagnosis of register skew.
# A report, not a check: make clock-figures judges the skew. It prints the arrivals in 10 ps bins,
# then each net that clocks a register with its driver, the driver's cell, the register count and
# the earliest and latest arrival, earliest first, then the clock path of each pin named in
# CLOCK_TRACE.
source [file join [file dirname [info script]] flat_session.tcl]
set report [required CLOCK_LEAVES_REPORT]

set leaves [dict create]
set bins [dict create]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice_* $name] || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "FAIL: no clock arrival at $name ($time)"
    exit 1
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts "FAIL: the clock net of $name has [llength $drivers] drivers"
    exit 1
  }
  dict lappend leaves [get_full_name $drivers] $time
  dict incr bins [expr {int(floor($time / 10.0)) * 10}]
  incr count
}
if {!$count} {
  puts "FAIL: clk reaches no register of the top"
  exit 1
}

set file [open $report w]
puts $file "Top registers on clk, $mode at $corner ($kit_corner): $count"
puts $file "From ps  Registers"
foreach bin [lsort -integer [dict keys $bins]] {
  puts $file [format "%7d  %9d" $bin [dict get $bins $bin]]
}
set rows {}
dict for {driver times} $leaves {
  set cell [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
  lappend rows [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $cell $driver]
}
puts $file "\nLeaf drivers: [llength $rows]"
puts $file [format "%8s %8s %6s  %-24s %s" "Min ps" "Max ps" Regs Cell Driver]
foreach row [lsort -real -index 0 $rows] {
  puts $file [format "%8.1f %8.1f %6d  %-24s %s" {*}$row]
}

# TRACES
# CLOCK_TRACE, when set, names clock pins (Tcl list) whose clock path is printed stage by stage, from
# the pin back to the clock port: each cell's input and output arrival. Inside a slice copy the trace
# ends at the first cell behind the slice's clock pin.
if {[info exists ::env(CLOCK_TRACE)]} {
  foreach name $::env(CLOCK_TRACE) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "FAIL: CLOCK_TRACE names $name, which matches [llength $pin] pins"
      exit 1
    }
    set lines {}
    for {set depth 0} {$depth < 64} {incr depth} {
      set cell [get_cells -of_objects $pin]
      lappend lines [format "%8.1f  %s (%s)" [get_property $pin arrival_max_rise] [get_full_name $pin] \
        [get_property $cell ref_name]]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      lappend lines [format "%8.1f  %s (%s)" [get_property $driver arrival_max_rise] [get_full_name $driver] \
        [get_property $cell ref_name]]
      set pin [get_pins -quiet -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
      if {[llength $pin] != 1} break
    }
    puts $file "\nTrace of $name"
    foreach line [lreverse $lines] {
      puts $file $line
    }
  }
}
close $file
puts "Clock leaves: $count registers on [llength $rows] leaf drivers, written to $report"
