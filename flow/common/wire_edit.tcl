# WIRE EDITS ON A ROUTED DATABASE
# wire_edit::apply reads a list of edits to signal nets' routes, each a line
#   net | old element | new element
# where an element is one piece of a DEF ROUTED statement without its NEW, for example
#   M6 ( 153040 153552 ) ( 154092 * )     a segment
#   M5 ( 152700 153552 ) VIA56            a via
#   M4 TAPER ( 150396 132396 ) RECT ( 0 -12 49 12 )
# An empty new element removes the old one. Blank lines and lines from '#' are comments. The net's
# route is read from the DEF that the block writes, each old element must appear in it exactly once,
# and the net's wire is written again with the changed list: paths without TAPER on the net's
# non-default rule, if it has one. The DEF written afterwards must give back the same list. Any
# element that this parser does not know stops the stage.
namespace eval wire_edit {}

proc wire_edit::normal {text} {
  return [join [regexp -all -inline {\S+} $text] " "]
}

# The elements of each named net's ROUTED statement in a DEF file
proc wire_edit::read_routes {def_file names} {
  set file [open $def_file]
  set in_nets 0
  set current ""
  array set text {}
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current [expr {[string map {\\ {}} $name] in $names ? [string map {\\ {}} $name] : ""}]
    }
    if {$current ne ""} {
      append text($current) " " $line
      if {[regexp {;\s*$} $line]} {
        set current ""
      }
    }
  }
  close $file
  set routes {}
  foreach name $names {
    if {![info exists text($name)]} {
      error "wire_edit: net $name not found in $def_file"
    }
    if {![regexp {\+\s*ROUTED\s+(.*?)\s*;\s*$} $text($name) -> body]} {
      error "wire_edit: net $name has no ROUTED statement in $def_file"
    }
    if {[regexp {\+\s*(SHAPE|MASK|VIRTUAL|STYLE|FIXED|COVER|NOSHIELD|SHIELD)} $body word]} {
      error "wire_edit: net $name: '$word' is not handled"
    }
    set elements {}
    foreach piece [regsplit $body] {
      lappend elements [normal $piece]
    }
    dict set routes $name $elements
  }
  return $routes
}

proc wire_edit::regsplit {body} {
  set pieces {}
  set rest $body
  while {[regexp -indices {\sNEW\s} $rest match]} {
    lappend pieces [string range $rest 0 [lindex $match 0]]
    set rest [string range $rest [lindex $match 1] end]
  }
  lappend pieces $rest
  return $pieces
}

# Writes one element into the encoder. prev holds the last point for '*'.
proc wire_edit::encode {enc block net element} {
  set tech [$block getTech]
  set tokens [regexp -all -inline {\S+} $element]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "wire_edit: [$net getName]: no layer in '$element'"
  }
  set index 1
  set taper 0
  if {[lindex $tokens 1] eq "TAPER"} {
    set taper 1
    incr index
  }
  set rule NULL
  set ndr [$net getNonDefaultRule]
  if {!$taper && $ndr ne "NULL"} {
    set rule [$ndr getLayerRule $layer]
  }
  if {$rule ne "NULL"} {
    $enc newPath $layer ROUTED $rule
  } else {
    $enc newPath $layer ROUTED
  }
  set x ""
  set y ""
  set points 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set px [lindex $tokens [expr {$index + 1}]]
      set py [lindex $tokens [expr {$index + 2}]]
      if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
        error "wire_edit: [$net getName]: a point with an extension is not handled: '$element'"
      }
      set x [expr {$px eq "*" ? $x : $px}]
      set y [expr {$py eq "*" ? $y : $py}]
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        error "wire_edit: [$net getName]: unreadable point in '$element'"
      }
      $enc addPoint $x $y
      incr points
      incr index 4
    } elseif {$token eq "RECT"} {
      if {$points == 0 || [lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
        error "wire_edit: [$net getName]: unreadable RECT in '$element'"
      }
      $enc addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } else {
      if {$points == 0} {
        error "wire_edit: [$net getName]: a via before any point in '$element'"
      }
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $enc addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "wire_edit: [$net getName]: unknown word '$token' in '$element'"
        }
        $enc addVia $via
      }
      incr index
    }
  }
  if {$points == 0} {
    error "wire_edit: [$net getName]: no point in '$element'"
  }
}

proc wire_edit::apply {block edit_file scratch_def} {
  set edits {}
  set file [open $edit_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} continue
    set fields [split $line |]
    if {[llength $fields] != 3} {
      error "wire_edit: $edit_file:$number: not 'net | old | new'"
    }
    lassign [lmap field $fields {normal $field}] name old new
    if {$old eq ""} {
      error "wire_edit: $edit_file:$number: no old element"
    }
    lappend edits [list $name $old $new]
  }
  close $file
  if {![llength $edits]} {
    error "wire_edit: $edit_file names no edit"
  }
  set names [lsort -unique [lmap edit $edits {lindex $edit 0}]]
  write_def $scratch_def
  set routes [read_routes $scratch_def $names]
  foreach edit $edits {
    lassign $edit name old new
    set elements [dict get $routes $name]
    set found [lsearch -all -exact $elements $old]
    if {[llength $found] != 1} {
      error "wire_edit: $name: '$old' appears [llength $found] times in its route"
    }
    set elements [lreplace $elements $found $found {*}[expr {$new eq "" ? {} : [list $new]}]]
    dict set routes $name $elements
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "wire_edit: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
    set enc [odb::dbWireEncoder]
    $enc begin [odb::dbWire_create $net]
    foreach element [dict get $routes $name] {
      encode $enc $block $net $element
    }
    $enc end
  }
  write_def $scratch_def
  set written [read_routes $scratch_def $names]
  file delete $scratch_def
  foreach name $names {
    if {[dict get $written $name] ne [dict get $routes $name]} {
      error "wire_edit: $name reads back otherwise than it was written"
    }
    puts "Wire edit: $name rewritten with [llength [dict get $routes $name]] elements"
  }
  return $names
}
