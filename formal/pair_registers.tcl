# Pair each flop of the mutant copy with its twin in the original copy, by name.
#
# Twins start from one free power-up value, which every flop keeps until it first loads. A twin that
# the relation file does not name is dropped and the mutant copy reads the original's flop, and the
# next values of both copies are asserted equal, so that the copies share their logic wherever the
# mutation does not reach and the solver sees one copy of it. A twin that the relation file names
# keeps its own flop and is asserted equal except under the harness wire that the file gives, and
# except in the bits that an optional mask leaves out.
# usage: tclsh pair_registers.tcl in.il relation.txt out.il

lassign $argv input relation_file output
set handle [open $input r]
set lines [split [read $handle] "\n"]
close $handle

# FLOPS
set flops [dict create]
set in_flop 0
foreach line $lines {
  if {[regexp {^  cell \$(dff|dffe) (\S+)$} $line -> type name]} {
    set in_flop 1
    set flop [dict create type $type name $name width 0 en ""]
    continue
  }
  if {!$in_flop} {
    continue
  }
  if {[regexp {^    parameter \\WIDTH (\d+)$} $line -> width]} {
    dict set flop width $width
  }
  if {[regexp {^    connect \\(D|Q|EN) (.+)$} $line -> pin signal]} {
    dict set flop [string tolower $pin] $signal
  }
  if {$line eq "  end"} {
    set in_flop 0
    dict set flops [dict get $flop q] $flop
  }
}

# RELATION
set relaxed [dict create]
set handle [open $relation_file r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  dict set relaxed "\\u_fpi_slice_gold.[lindex $fields 0]" [lrange $fields 1 end]
}
close $handle

# CELL TEXT
proc binary_cell {type name width a b y} {
  return [list "  cell \$$type $name" "    parameter \\A_SIGNED 0" "    parameter \\A_WIDTH $width" \
    "    parameter \\B_SIGNED 0" "    parameter \\B_WIDTH $width" \
    "    parameter \\Y_WIDTH [expr {$type in {eq logic_or} ? 1 : $width}]" \
    "    connect \\A $a" "    connect \\B $b" "    connect \\Y $y" "  end"]
}

proc mux_cell {name width a b select y} {
  return [list "  cell \$mux $name" "    parameter \\WIDTH $width" "    connect \\A $a" \
    "    connect \\B $b" "    connect \\S $select" "    connect \\Y $y" "  end"]
}

# PAIRS
set renamed [dict create]
set held [dict create]
set dropped [dict create]
set joins {}
set wires [list "  wire \\formal_initstate"]
set cells [list "  cell \$initstate \\formal_initstate_cell" "    connect \\Y \\formal_initstate" "  end"]
set paired 0
set merged 0
set unpaired {}
dict for {q gold} $flops {
  if {![string match {\\u_fpi_slice_gold.*} $q]} {
    continue
  }
  set twin [string map {\\u_fpi_slice_gold. \\u_fpi_slice_gate.} $q]
  set width [dict get $gold width]
  if {![dict exists $flops $twin] || [dict get $flops $twin width] != $width} {
    lappend unpaired $q
    continue
  }
  set gate [dict get $flops $twin]
  set keep [dict exists $relaxed $q]

  # Power-up value, held until the flop first loads
  set value "\\formal_power_up_$paired"
  lappend wires "  wire width $width $value"
  lappend cells "  cell \$anyseq \\formal_power_up_cell_$paired" "    parameter \\WIDTH $width" \
    "    connect \\Y $value" "  end"
  set copies [list gold $gold]
  if {$keep} {
    lappend copies gate $gate
  }
  foreach {copy flop} $copies {
    set signal [dict get $flop q]
    set raw "\\formal_register_${copy}_$paired"
    dict set renamed $signal $raw
    lappend wires "  wire width $width $raw"
    lappend cells {*}[mux_cell "\\formal_power_up_mux_${copy}_$paired" $width $raw $value \
      "\\formal_initstate" $signal]
    if {[dict get $flop type] eq "dffe"} {
      set hold "\\formal_hold_${copy}_$paired"
      lappend wires "  wire width $width $hold"
      lappend cells {*}[mux_cell "\\formal_hold_cell_${copy}_$paired" $width $signal [dict get $flop d] \
        [dict get $flop en] $hold]
      dict set held [dict get $flop name] $hold
    }
  }

  set equal "\\formal_twins_equal_$paired"
  lappend wires "  wire $equal"
  if {!$keep} {
    # Merged twins: one flop, two next values
    dict set dropped [dict get $gate name] 1
    lappend joins "  connect $twin $q"
    foreach copy {gold gate} flop [list $gold $gate] {
      set next "\\formal_next_${copy}_$paired"
      lappend wires "  wire width $width $next"
      if {[dict get $flop type] eq "dffe"} {
        lappend cells {*}[mux_cell "\\formal_next_cell_${copy}_$paired" $width $q [dict get $flop d] \
          [dict get $flop en] $next]
      } else {
        lappend joins "  connect $next [dict get $flop d]"
      }
    }
    lappend cells {*}[binary_cell eq "\\formal_twins_eq_cell_$paired" $width \
      "\\formal_next_gold_$paired" "\\formal_next_gate_$paired" $equal]
    incr merged
  } else {
    # Kept twins: equal except where the relation allows
    lassign [dict get $relaxed $q] condition mask
    dict unset relaxed $q
    if {$mask eq ""} {
      set mask "$width'[string repeat 1 $width]"
    }
    set difference "\\formal_twins_xor_$paired"
    set masked "\\formal_twins_masked_$paired"
    set same "\\formal_twins_same_$paired"
    lappend wires "  wire width $width $difference" "  wire width $width $masked" "  wire $same"
    lappend cells {*}[binary_cell xor "\\formal_twins_xor_cell_$paired" $width $q $twin $difference]
    lappend cells {*}[binary_cell and "\\formal_twins_mask_cell_$paired" $width $difference $mask $masked]
    lappend cells "  cell \$logic_not \\formal_twins_same_cell_$paired" "    parameter \\A_SIGNED 0" \
      "    parameter \\A_WIDTH $width" "    parameter \\Y_WIDTH 1" "    connect \\A $masked" \
      "    connect \\Y $same" "  end"
    lappend cells {*}[binary_cell logic_or "\\formal_twins_relaxed_cell_$paired" 1 $same $condition $equal]
  }
  lappend cells "  cell \$assert \\formal_twins_assert_$paired" "    connect \\A $equal" \
    "    connect \\EN 1'1" "  end"
  incr paired
}
if {[dict size $relaxed] > 0} {
  puts stderr "pair_registers: no such register: [dict keys $relaxed]"
  exit 1
}

# OUTPUT
set result {}
set in_top 0
set in_flop 0
set skip 0
set hold ""
foreach line $lines {
  if {$line eq "end" && $in_top} {
    lappend result {*}$cells {*}$joins
    set in_top 0
  }
  if {[regexp {^  cell \$(dff|dffe) (\S+)$} $line -> type name]} {
    set in_flop 1
    set skip [dict exists $dropped $name]
    set hold [expr {[dict exists $held $name] ? [dict get $held $name] : ""}]
    if {$hold ne ""} {
      set line "  cell \$dff $name"
    }
  }
  if {$in_flop && [regexp {^    connect \\Q (.+)$} $line -> q] && [dict exists $renamed $q]} {
    set line "    connect \\Q [dict get $renamed $q]"
  }
  if {$in_flop && $hold ne ""} {
    if {[regexp {^    (parameter \\EN_POLARITY|connect \\EN) } $line]} {
      continue
    }
    if {[regexp {^    connect \\D } $line]} {
      set line "    connect \\D $hold"
    }
  }
  if {!$skip} {
    lappend result $line
  }
  if {$in_flop && $line eq "  end"} {
    set in_flop 0
    set skip 0
    set hold ""
  }
  if {$line eq "module \\fpi_slice_mutant_proof"} {
    set in_top 1
    lappend result {*}$wires
  }
}
set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "pair_registers: $paired register pairs, $merged merged, [llength $unpaired] without a twin"
foreach q $unpaired {
  puts "  no twin: $q"
}
