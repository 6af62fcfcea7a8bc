# Rewrite a flattened RTLIL netlist so that every flop behind an ICGx1 cell is clocked by the
# cell's clock with an enable of ENA | SE, and drop the cells. The latch of the cell holds the
# enable through the high phase, so the flop loads exactly when the enable was high before the edge.
# usage: tclsh ungate_clocks.tcl in.il out.il

lassign $argv input output
set handle [open $input r]
set lines [split [read $handle] "\n"]
close $handle

# GATES
set gates [dict create]
set in_gate 0
foreach line $lines {
  if {[regexp {^  cell \\ICGx1_ASAP7_75t_L (\S+)$} $line -> name]} {
    set in_gate 1
    set pins [dict create]
    continue
  }
  if {$in_gate} {
    if {[regexp {^    connect \\(\w+) (.+)$} $line -> pin signal]} {
      dict set pins $pin $signal
    } elseif {$line eq "  end"} {
      set in_gate 0
      dict set gates [dict get $pins GCLK] $pins
    }
  }
}

# FLOPS
set result {}
set wires {}
set extra {}
set count 0
set in_gate 0
set in_flop 0
foreach line $lines {
  if {[regexp {^  cell \\ICGx1_ASAP7_75t_L } $line]} {
    set in_gate 1
    continue
  }
  if {$in_gate} {
    if {$line eq "  end"} {
      set in_gate 0
    }
    continue
  }
  if {[regexp {^  cell \$dff (\S+)$} $line -> name]} {
    set in_flop 1
    set flop [list $line]
    continue
  }
  if {$in_flop} {
    lappend flop $line
    if {$line ne "  end"} {
      continue
    }
    set in_flop 0
    set clock_line [lsearch -inline -regexp $flop {^    connect \\CLK }]
    regexp {^    connect \\CLK (.+)$} $clock_line -> clock
    if {![dict exists $gates $clock]} {
      lappend result {*}$flop
      continue
    }
    set pins [dict get $gates $clock]
    set enable "\\formal_enable_$count"
    incr count
    lappend wires "  wire $enable"
    lappend extra "  cell \$or \\formal_enable_or_$count" \
      "    parameter \\A_SIGNED 0" "    parameter \\A_WIDTH 1" "    parameter \\B_SIGNED 0" \
      "    parameter \\B_WIDTH 1" "    parameter \\Y_WIDTH 1" \
      "    connect \\A [dict get $pins ENA]" "    connect \\B [dict get $pins SE]" \
      "    connect \\Y $enable" "  end"
    foreach item $flop {
      if {[regexp {^  cell \$dff (\S+)$} $item -> name]} {
        lappend result "  cell \$dffe $name" "    parameter \\EN_POLARITY 1'1"
      } elseif {[regexp {^    connect \\CLK } $item]} {
        lappend result "    connect \\CLK [dict get $pins CLK]" "    connect \\EN $enable"
      } else {
        lappend result $item
      }
    }
    continue
  }
  if {$line eq "end" && [llength $extra] > 0} {
    lappend result {*}$extra
    set extra {}
  }
  lappend result $line
  if {[regexp {^module } $line]} {
    set module_line [expr {[llength $result] - 1}]
  }
}

# Declarations go ahead of their first use.
set result [linsert $result [expr {$module_line + 1}] {*}$wires]

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "ungate_clocks: $count flops moved onto clk, [dict size $gates] clock gates removed"
