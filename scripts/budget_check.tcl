source [file join [file dirname [info script]] flat_session.tcl]
set summary [required BUDGET_SUMMARY]
set slice_sdc [existing [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "$project_root/constraints/fpi_slice.sdc"}]]
set top_def [existing [expr {[info exists ::env(TOP_DEF)] ? $::env(TOP_DEF) : "$top_signoff/layout/final.def"}]]

set side [expr {$corner eq "fast" ? "min" : "max"}]

# SLICE BUDGETS AND CLOCK TERMS
# The slice SDC is evaluated section by section in a child interpreter whose commands only record
# the clock, the port delays and the clock terms, so the figures are those that slice sign-off reads
# in this mode.
set sdc_mode $mode
set recorder [interp create -safe]
foreach command {set_case_analysis set_timing_derate set_driving_cell set_load} {
  $recorder alias $command apply {args {}}
}
set clock_period ""
set setup_uncertainty ""
$recorder alias create_clock apply {args {
  set index [lsearch -exact $args -period]
  if {$index >= 0} {
    set ::clock_period [lindex $args $index+1]
  }
}}
$recorder alias set_clock_uncertainty apply {args {
  set index [lsearch -exact $args -setup]
  if {$index >= 0} {
    set ::setup_uncertainty [lindex $args $index+1]
  }
}}
foreach command {get_clocks get_lib_cells} {
  $recorder alias $command apply {args {lindex $args end}}
}
$recorder alias get_ports apply {{patterns} {return [list ports $patterns]}}
$recorder alias all_inputs apply {{} {return [list ports *]}}
$recorder alias all_outputs apply {{} {return [list ports *]}}
$recorder alias at_mean_arrival apply {{clock} {return [list -clock $clock]}}
$recorder alias source apply {{path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "sources $path"
  }
}}
$recorder alias set_input_delay record_delay input
$recorder alias set_output_delay record_delay output
$recorder eval [list set ::sdc_mode $sdc_mode]

set delays {}
set section ""
proc record_delay {direction args} {
  set bound ""
  set value ""
  set ports ""
  foreach arg $args {
    if {$arg in {-max -min}} {
      set bound [string range $arg 1 end]
    } elseif {$arg in {-clock clk}} {
      continue
    } elseif {[llength $arg] == 2 && [lindex $arg 0] eq "ports"} {
      set ports [lindex $arg 1]
    } elseif {[string is double -strict $arg]} {
      set value $arg
    } else {
      error "unexpected argument $arg to set_${direction}_delay"
    }
  }
  if {$bound eq "" || $value eq "" || $ports eq ""} {
    error "set_${direction}_delay $args sets no bounded delay on ports"
  }
  foreach port $ports {
    lappend ::delays [list $::section $direction $bound $value $port]
  }
}

set file [open $slice_sdc]
set chunk ""
foreach line [split [read $file] \n] {
  if {[regexp {^# ([A-Z][A-Z ]+)$} $line -> title]} {
    if {[catch {$recorder eval $chunk} message]} {
      puts "FAIL: $slice_sdc, section [string tolower $section]: $message"
      exit 1
    }
    set section [string tolower $title]
    set chunk ""
  } else {
    append chunk $line \n
  }
}
close $file
if {[catch {$recorder eval $chunk} message]} {
  puts "FAIL: $slice_sdc, section $section: $message"
  exit 1
}
set clock_terms ""
if {[$recorder eval {info exists clock_terms}]} {
  set clock_terms [$recorder eval {set clock_terms}]
}
interp delete $recorder
if {![llength $delays]} {
  puts "FAIL: $slice_sdc sets no port delay"
  exit 1
}
if {[catch {dict size [dict get $clock_terms $corner]} count] || !$count
  || [llength [lmap value [dict values [dict get $clock_terms $corner]] {
    if {[string is double -strict $value]} continue
    set value
  }]]} {
  puts "FAIL: $slice_sdc sets no clock terms for the $corner corner (clock_terms)"
  exit 1
}
set terms [dict get $clock_terms $corner]
set allowance [tcl::mathop::+ {*}[dict values $terms]]
if {![string is double -strict $clock_period] || ![string is double -strict $setup_uncertainty]} {
  puts "FAIL: $slice_sdc sets no clock period and setup uncertainty in $mode"
  exit 1
}
set usable_period [expr {$clock_period - $setup_uncertainty}]

# The last matching delay wins, as in the SDC.
proc budget_of {port direction bound} {
  set found ""
  foreach entry $::delays {
    lassign $entry group entry_direction entry_bound value pattern
    if {$entry_direction eq $direction && $entry_bound eq $bound \
      && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found [list $group $value]
    }
  }
  return $found
}

# PLACEMENTS
set file [open $top_def]
set def_text [read $file]
close $file
set placement [dict create]
foreach slice $slices {
  if {![regexp "\\n\\s*-\\s+[string map {[ \\[ ] \\] . \\.} $slice]\\s+$slice_design\\s+\\+\\s+(?:PLACED|FIXED)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" \
    $def_text -> x y orientation]} {
    puts "FAIL: $slice is not placed in $top_def"
    exit 1
  }
  dict set placement $slice $orientation
}

# CLOCK ARRIVALS
# Every register is clocked on the rising edge.
proc clock_arrival {pin bound} {
  set value [get_property $pin arrival_${bound}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc owner {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return spine
}

set register_clock [dict create]
set arrival_sum [dict create]
foreach pin [all_registers -clock_pins] {
  set time [clock_arrival $pin $side]
  if {$time eq ""} {
    continue
  }
  set name [get_full_name $pin]
  dict set register_clock [get_full_name [get_cells -of_objects $pin]] $time
  dict lappend arrival_sum [owner $name] $time
}
set mean_arrival [dict create]
dict for {level times} $arrival_sum {
  dict set mean_arrival $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set all_times [concat {*}[dict values $arrival_sum]]
set block_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

# A spine register is its own reference. A register in a slice copy counts from the copy's mean
# arrival, because the slice's budgets and guarantees do, so the late token registers do not
# shorten the path that a token output guarantees.
set reference_clock [dict create]
dict for {register time} $register_clock {
  set level [owner $register]
  dict set reference_clock $register [expr {$level eq "spine" ? $time : [dict get $mean_arrival $level]}]
}

# PORT PINS
# Each slice pin is measured at its leaf driver and loads. A hierarchical pin has no arrival of its own.
proc leaf_pins {pin} {
  set drivers {}
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} {
      continue
    }
    if {[$other is_driver]} {
      lappend drivers $other
    }
    if {[$other is_load]} {
      lappend loads $other
    }
  }
  $iterator finish
  return [list $drivers $loads]
}

# Latest (max) or earliest (min) data arrival at a pin less the reference clock of the register
# that launches it. A top port's delay counts from the register nearest the mean arrival of the
# whole block, as the top's constraints set it, and that mean stands in for the launching clock.
proc launched_delay {pin bound port_launch} {
  set best ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $bound]
      while {[$paths has_next]} {
        set path [$paths next]
        set start [[$path start_path] pin]
        set launch [sta::time_ui_sta $port_launch]
        if {![$start is_top_level_port]} {
          set register [get_full_name [get_cells -of_objects $start]]
          if {![dict exists $::reference_clock $register]} {
            continue
          }
          set launch [sta::time_ui_sta [dict get $::reference_clock $register]]
        }
        set delay [expr {[$path arrival] - $launch}]
        if {$best eq "" || ($bound eq "max" ? $delay > $best : $delay < $best)} {
          set best $delay
        }
      }
      $paths finish
    }
  }
  return $best
}

# A port is held when case analysis holds its outside driver, or every gate that it drives outside
# the slice, at a constant (the scan ports in func).
proc held_constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return [llength $pins]
}

sta::worst_slack_cmd $side
set ports [dict create]
set skipped [dict create clock 0 held 0 unconnected 0]
set failures [lmap entry $unannotated {format "unannotated %s" $entry}]
foreach slice $slices {
  set pins [get_pins -quiet $slice/*]
  if {![llength $pins]} {
    lappend failures "$slice has no pins"
    continue
  }
  foreach pin $pins {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      lappend failures "$slice/$port is a $direction pin"
      continue
    }
    lassign [leaf_pins $pin] drivers loads
    if {[llength $drivers] && [sta::is_clock [lindex $drivers 0]]} {
      dict incr skipped clock
      continue
    }
    set inside {}
    set outside {}
    foreach load $loads {
      if {[string match $slice/* [get_full_name $load]]} {
        lappend inside $load
      } else {
        lappend outside $load
      }
    }
    if {![llength $drivers] || ($direction eq "input" ? ![llength $inside] : ![llength $outside])} {
      dict incr skipped unconnected
      continue
    }
    if {$direction eq "input"} {
      set gate_outputs [lrange $drivers 0 0]
    } else {
      set gate_outputs [get_pins -quiet -of_objects [get_cells -of_objects $outside] -filter "direction == output"]
    }
    if {[held_constant $gate_outputs]} {
      dict incr skipped held
      continue
    }
    set budget [budget_of $port $direction $side]
    if {$budget eq ""} {
      lappend failures "$slice/$port has no $side $direction delay in $slice_sdc"
      continue
    }
    lassign $budget group value
    dict set ports $slice/$port [dict create slice $slice port $port direction $direction group $group \
      budget $value drivers $drivers inside $inside outside $outside]
  }
}
if {![dict size $ports]} {
  lappend failures "no slice port has a budget and a connection"
}

# INPUTS
# The outside part is the latest arrival at the first cell inside the slice, counted from the
# launching register's clock pin.
set measured [dict create]
dict for {name entry} $ports {
  if {[dict get $entry direction] ne "input"} {
    continue
  }
  set worst ""
  foreach load [dict get $entry inside] {
    set delay [launched_delay $load $side $block_mean]
    if {$delay ne "" && ($worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst))} {
      set worst $delay
    }
  }
  if {$worst ne ""} {
    dict set measured $name [sta::time_sta_ui $worst]
  }
}

# OUTPUTS
# A slice output leaves a register, at most through buffers, so each port is found from its
# launching register's output pin.
proc source_register_pin {pin} {
  for {set step 0} {$step < 16} {incr step} {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter is_register_clock]]} {
      return [get_full_name $pin]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set drivers [lindex [leaf_pins [lindex $inputs 0]] 0]
    if {[llength $drivers] != 1} {
      return ""
    }
    set pin [lindex $drivers 0]
  }
  return ""
}

set output_of_register [dict create]
set output_driver [dict create]
dict for {name entry} $ports {
  if {[dict get $entry direction] eq "output"} {
    set driver [lindex [dict get $entry drivers] 0]
    set register_pin [source_register_pin $driver]
    if {$register_pin ne ""} {
      dict set output_of_register $register_pin $name
      dict set output_driver $name [get_full_name $driver]
    }
  }
}

# The outside part runs from the slice's driver to the capturing register: path delay plus setup,
# or, at FF, hold less path delay, both counted from the capturing register's reference clock. One
# search from each copy's registers keeps the worst paths to every endpoint outside it. The
# column request bus merges each row's bits under a select that fans out to every bit, so enough
# paths are kept per endpoint to reach the data pins behind the select. At a top port the output
# delay takes the place of setup.
foreach slice $slices {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    lappend failures "$slice has no register clock pins"
    continue
  }
  set ends [sta::find_timing_paths -from $clock_pins -path_delay $side -unique_paths_to_endpoint \
    -group_path_count 100000000 -endpoint_path_count 16]
  # Path ends do not survive a later arrival query, so they are read out first.
  set crossings {}
  foreach end $ends {
    if {[string match $slice/* [get_full_name [$end pin]]] || [$end is_unconstrained]} {
      continue
    }
    set start [get_full_name [[[$end path] start_path] pin]]
    if {[dict exists $output_of_register $start]} {
      set capture [get_full_name [get_cells -quiet -of_objects [$end pin]]]
      set offset 0.0
      if {[dict exists $register_clock $capture]} {
        set offset [expr {[dict get $register_clock $capture] - [dict get $reference_clock $capture]}]
      }
      lappend crossings [list $start [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end margin]] $offset]
    }
  }
  foreach crossing_entry $crossings {
    lassign $crossing_entry start end_arrival margin offset
    set name [dict get $output_of_register $start]
    set crossing [dict get $output_driver $name]
    set driver_arrival ""
    foreach edge {rise fall} {
      set value [get_property [get_pins $crossing] arrival_${side}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6 && \
        ($driver_arrival eq "" || ($side eq "max" ? $value > $driver_arrival : $value < $driver_arrival))} {
        set driver_arrival $value
      }
    }
    if {$driver_arrival eq ""} {
      lappend failures "no $side arrival at $crossing"
      continue
    }
    set path_delay [expr {$end_arrival - $driver_arrival}]
    set outside [expr {$side eq "max" ? $path_delay + $margin - $offset : $margin - $path_delay + $offset}]
    if {![dict exists $measured $name] || $outside > [dict get $measured $name]} {
      dict set measured $name $outside
    }
  }
}

# SENDERS
# Each slice output must keep its own budget with its load in every placement, counted from its
# copy's mean arrival. At FF it changes no sooner than its guarantee (the negated min budget), and
# at SS no later than the period less setup uncertainty and the max budget. Its receivers count on
# exactly that.
set sender_change [dict create]
dict for {name entry} $ports {
  if {[dict get $entry direction] ne "output"} {
    continue
  }
  set arrival ""
  foreach edge {rise fall} {
    set value [get_property [lindex [dict get $entry drivers] 0] arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6 && \
      ($arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival))} {
      set arrival $value
    }
  }
  if {$arrival ne ""} {
    dict set sender_change $name [expr {$arrival - [dict get $mean_arrival [dict get $entry slice]]}]
  }
}

# MARGINS
# Max: measured outside part plus clock terms against the budget. Min: an input's budget must stay
# below the earliest arrival less the clock terms, and the receiver of an output may need no more
# than the slice's guaranteed minimum (the negated budget) less the clock terms. A sender row holds
# the output's own change against its budget, without clock terms.
set rows [dict create]
set reported [dict create]
set classes [dict create]
set untimed {}
dict for {name entry} $ports {
  set budget [dict get $entry budget]
  set direction [dict get $entry direction]
  set checks {}
  if {[dict exists $measured $name]} {
    set value [dict get $measured $name]
    if {$side eq "max"} {
      set margin [expr {$budget - $value - $allowance}]
    } elseif {$direction eq "input"} {
      set margin [expr {$value - $allowance - $budget}]
    } else {
      set margin [expr {-$budget - $allowance - $value}]
    }
    lappend checks $direction $value $margin
  } else {
    lappend untimed $name
  }
  if {$direction eq "output"} {
    if {[dict exists $sender_change $name]} {
      set value [dict get $sender_change $name]
      set margin [expr {$side eq "max" ? $usable_period - $budget - $value : $value + $budget}]
      lappend checks sender $value $margin
    } else {
      lappend untimed "$name (sender)"
    }
  }
  foreach {part value margin} $checks {
    set key [list [dict get $entry slice] [dict get $entry group] $part]
    if {![dict exists $rows $key] || $margin < [dict get $rows $key margin]} {
      dict set rows $key [dict create margin $margin port [dict get $entry port] measured $value budget $budget]
    }
    if {$margin >= 0} {
      continue
    }
    dict incr classes [list [dict get $entry group] $part]
    if {$part eq "sender"} {
      lappend failures [format "%s sender %s %s: %.1f ps over (changes %.1f ps after the copy's mean, budget %s, %s)" \
        [dict get $entry slice] $side [dict get $entry port] [expr {-$margin}] $value $budget \
        [dict get $placement [dict get $entry slice]]]
    } else {
      lappend failures [format "%s %s %s %s: %.1f ps over (measured %.1f, budget %s, clock terms %.1f, %s)" \
        [dict get $entry slice] $part $side [dict get $entry port] [expr {-$margin}] \
        $value $budget $allowance [dict get $placement [dict get $entry slice]]]
    }
  }
}
# Every group of every copy must have a timed pin. Single pins can be untimed, for example those
# held by case analysis, and are listed in the summary.
dict for {name entry} $ports {
  set parts [expr {[dict get $entry direction] eq "output" ? {output sender} : {input}}]
  foreach part $parts {
    set key [list [dict get $entry slice] [dict get $entry group] $part]
    if {![dict exists $rows $key] && ![dict exists $reported $key]} {
      lappend failures "no timed $part pin of [dict get $entry slice] in [dict get $entry group]"
      dict set reported $key 1
    }
  }
}

# REPORT
puts [format "\nSlice port budgets, %s at %s (%s), clock terms %.1f ps (%s)" $mode $corner $side $allowance \
  [join [lmap {key value} $terms {format "%s %.1f" $key $value}] {, }]]
puts [format "Mean register clock arrival: %s, block %.1f" \
  [join [lmap level [lsort [dict keys $mean_arrival]] {format "%s %.1f" $level [dict get $mean_arrival $level]}] {, }] $block_mean]
puts [format "Pins left out: %d clock, %d held constant, %d unconnected, %d without a timed path" \
  [dict get $skipped clock] [dict get $skipped held] [dict get $skipped unconnected] [llength $untimed]]
puts [format "\n%-11s %-4s %-27s %-6s %9s %9s %9s  %s" Copy Place Group Check "Meas ps" "Budget" "Margin" "Worst pin"]
foreach key [lsort [dict keys $rows]] {
  set row [dict get $rows $key]
  lassign $key slice group part
  puts [format "%-11s %-4s %-27s %-6s %9.1f %9s %9.1f  %s" $slice [dict get $placement $slice] $group $part \
    [dict get $row measured] [dict get $row budget] [dict get $row margin] [dict get $row port]]
}
if {[dict size $classes]} {
  puts "\nFailing pins by class, all copies:"
  foreach key [lsort [dict keys $classes]] {
    puts [format "  %-27s %-6s %6d" {*}$key [dict get $classes $key]]
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $summary w]
puts $file "{"
puts $file "  \"mode\": [json_string $mode], \"corner\": [json_string $corner], \"bound\": [json_string $side],"
puts $file "  \"sdc\": [json_string $slice_sdc],"
puts $file "  \"clock_terms_ps\": {[join [lmap {key value} $terms {format {"%s": %.1f} $key $value}] {, }]},"
puts $file "  \"mean_clock_arrival_ps\": {[join [lmap level [lsort [dict keys $mean_arrival]] {format {"%s": %.1f} $level [dict get $mean_arrival $level]}] {, }]},"
puts $file "  \"untimed\": \[[join [lmap name $untimed {json_string $name}] {, }]\],"
puts $file "  \"groups\": \["
set lines {}
foreach key [lsort [dict keys $rows]] {
  set row [dict get $rows $key]
  lassign $key slice group part
  lappend lines [format {    {"slice": %s, "placement": %s, "group": %s, "check": %s, "port": %s, "measured_ps": %.1f, "budget_ps": %s, "margin_ps": %.1f}} \
    [json_string $slice] [json_string [dict get $placement $slice]] [json_string $group] [json_string $part] \
    [json_string [dict get $row port]] [dict get $row measured] [dict get $row budget] [dict get $row margin]]
}
puts $file [join $lines ",\n"]
puts $file "  \],"
puts $file "  \"failing_pins\": \[[join [lmap key [lsort [dict keys $classes]] {format {{"group": %s, "check": %s, "count": %d}} [json_string [lindex $key 0]] [json_string [lindex $key 1]] [dict get $classes $key]}] {, }]\],"
puts $file "  \"failures\": \[[join [lmap failure $failures {json_string $failure}] {, }]\],"
puts $file "  \"verdict\": [json_string [expr {[llength $failures] ? "FAIL" : "PASS"}]]"
puts $file "}"
close $file

puts ""
foreach failure [lrange $failures 0 39] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 40} {
  puts "FAIL: [expr {[llength $failures] - 40}] more in $summary"
}
if {[llength $failures]} {
  puts "BUDGET CHECK FAIL ($mode, $corner): [llength $failures] failures"
  exit 1
}
puts "BUDGET CHECK PASS ($mode, $corner)"
