source [file join [file dirname [info script]] flat_session.tcl]
set summary [required FLAT_SUMMARY]

# PARTITIONS
# Every register and macro clock pin belongs to the slice copy that holds it, or else to the spine.
proc owner {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return spine
}

set starts [dict create]
set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter is_memory] -filter is_register_clock]
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
  set name [get_full_name $pin]
  dict set starts [owner $name] $name $pin
}
dict set starts ports {}
foreach port [all_inputs -no_clocks] {
  dict set starts ports [get_full_name $port] $port
}

# WORST PATH FROM EACH PARTITION TO EACH OTHER
# One search from each partition's startpoints keeps the worst path to every endpoint, so the worst
# of each pair is exact even where a worse path from elsewhere ends at the same register.
set worst [dict create]
dict for {from pins} $starts {
  if {![dict size $pins]} {
    continue
  }
  foreach {check side} {setup max hold min} {
    set ends [sta::find_timing_paths -from [dict values $pins] -path_delay $side \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      set to [expr {[$pin is_top_level_port] ? "ports" : [owner $name]}]
      set slack [$end slack]
      if {![dict exists $worst $from $to $check] || $slack < [lindex [dict get $worst $from $to $check] 0]} {
        dict set worst $from $to $check [list $slack $name]
      }
    }
  }
}

proc kind {from to} {
  if {$from eq "ports" || $to eq "ports"} {
    return port
  } elseif {$from eq $to} {
    return inside
  } elseif {$from eq "spine" || $to eq "spine"} {
    return spine
  }
  return partition
}

# SUMMARY
set failures {}
foreach entry $unannotated {
  lappend failures "unannotated $entry"
}
set rows {}
dict for {from targets} $worst {
  dict for {to checks} $targets {
    set row [dict create from $from to $to kind [kind $from $to]]
    foreach check {setup hold} {
      if {[dict exists $checks $check]} {
        lassign [dict get $checks $check] slack endpoint
        dict set row $check [ps $slack]
        dict set row ${check}_endpoint $endpoint
        if {$slack < 0} {
          lappend failures "$check $from -> $to [ps $slack] ps at $endpoint"
        }
      }
    }
    lappend rows $row
  }
}
foreach slice $slices {
  foreach {from to} [list $slice spine spine $slice] {
    if {![dict exists $worst $from $to]} {
      lappend failures "no timed path from $from to $to"
    }
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_value {value} {
  return [expr {[string is double -strict $value] ? $value : [json_string $value]}]
}

set file [open $summary w]
puts $file "{"
puts $file "  \"mode\": [json_string $mode], \"corner\": [json_string $corner],"
puts $file "  \"slices\": \[[join [lmap slice $slices {json_string $slice}] {, }]\],"
puts $file "  \"unannotated\": \[[join [lmap entry $unannotated {json_string $entry}] {, }]\],"
puts $file "  \"paths\": \["
set lines {}
foreach row $rows {
  lappend lines "    {[join [lmap {key value} $row {format {"%s": %s} $key [json_value $value]}] {, }]}"
}
puts $file [join $lines ",\n"]
puts $file "  \],"
puts $file "  \"failures\": \[[join [lmap failure $failures {json_string $failure}] {, }]\],"
puts $file "  \"verdict\": [json_string [expr {[llength $failures] ? "FAIL" : "PASS"}]]"
puts $file "}"
close $file

# TABLE
# Crossings get a line each. Paths inside the slices, and to and from ports, are folded to their worst.
proc folded {rows kind label} {
  set result [dict create from $label to "" setup "" hold "" setup_endpoint "" hold_endpoint ""]
  foreach row $rows {
    if {[dict get $row kind] ne $kind} {
      continue
    }
    foreach check {setup hold} {
      if {[dict exists $row $check] && ([dict get $result $check] eq "" || [dict get $row $check] < [dict get $result $check])} {
        dict set result $check [dict get $row $check]
        dict set result ${check}_endpoint [dict get $row ${check}_endpoint]
      }
    }
  }
  return $result
}

set table {}
foreach kind {partition spine} {
  foreach row [lsort -command {apply {{a b} {string compare "[dict get $a from] [dict get $a to]" "[dict get $b from] [dict get $b to]"}}} $rows] {
    if {[dict get $row kind] eq $kind} {
      lappend table $row
    }
  }
}
set inside_slices {}
set inside_spine {}
foreach row $rows {
  if {[dict get $row kind] eq "inside"} {
    if {[dict get $row from] eq "spine"} {
      lappend inside_spine $row
    } else {
      lappend inside_slices $row
    }
  }
}
lappend table [folded $inside_slices inside "inside slices"]
lappend table [folded $inside_spine inside "inside spine"]
lappend table [folded $rows port "ports"]

puts [format "\n%-26s %-12s %10s %10s  %s" "From $mode $corner" To "Setup ps" "Hold ps" "Worst hold endpoint"]
foreach row $table {
  set row [dict merge {setup "" hold "" hold_endpoint ""} $row]
  lassign [dict get $row setup] setup
  lassign [dict get $row hold] hold
  set endpoint [dict get $row hold_endpoint]
  puts [format "%-26s %-12s %10s %10s  %s" [dict get $row from] [dict get $row to] $setup $hold $endpoint]
}
puts ""
foreach failure [lrange $failures 0 19] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL: [expr {[llength $failures] - 20}] more in $summary"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ($mode, $corner): [llength $failures] failures"
  exit 1
}
puts "FLAT TIMING PASS ($mode, $corner)"
