# Die, strip and slice frames of fpi_top, derived from the slice outline in its LEF.
# Runs in tclsh (config.mk asks it for DIE_AREA and CORE_AREA) and is sourced by the floorplan scripts.

namespace eval outline {
  variable strip_width 60.0     ;# spine strip between the columns
  variable channel 5.0          ;# between slices of a column
  variable edge_x 4.0           ;# west and east edges to the columns
  variable edge_y 5.0           ;# north and south bands, port buffers
  variable core_inset 1.08      ;# keeps rows off the pin edges
  variable grid 2.16            ;# common multiple of the 0.27 um rows and the 0.048 um M4 and M5 tracks
  variable rows 4
  variable bump_pitch 50.0      ;# between bumps of one rail
  variable bump_pad 16.0

  proc slice_size {lef} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+fpi_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
      error "no SIZE of fpi_slice in $lef"
    }
    return [list $width $height]
  }

  proc snap {value grid} {
    return [format %.3f [expr {round($value / $grid) * $grid}]]
  }

  # Rows of slices repeat on the placement grid, so that every copy's pins fall on the same tracks and the
  # channels come out equal.
  proc row_pitch {lef} {
    variable channel
    variable grid
    lassign [slice_size $lef] width height
    return [snap [expr {$height + $channel}] $grid]
  }

  # {x0 y0 x1 y1} of the die
  proc die {lef} {
    variable strip_width
    variable edge_x
    variable edge_y
    variable rows
    variable grid
    lassign [slice_size $lef] width height
    set die_width [expr {2 * $edge_x + 2 * $width + $strip_width}]
    set die_height [expr {2 * [snap $edge_y $grid] + ($rows - 1) * [row_pitch $lef] + $height}]
    return [list 0 0 [snap $die_width 0.054] [snap $die_height 0.27]]
  }

  proc core {lef} {
    variable core_inset
    lassign [die $lef] x0 y0 x1 y1
    return [list $core_inset $core_inset [expr {$x1 - $core_inset}] [expr {$y1 - $core_inset}]]
  }

  # Lower-left corner of each slice frame, before snapping to tracks. Row 0 is the north row.
  proc slice_origin {lef column row} {
    variable strip_width
    variable edge_y
    variable rows
    variable grid
    lassign [slice_size $lef] width height
    lassign [die $lef] x0 y0 x1 y1
    set centre [expr {$x1 / 2.0}]
    set x [expr {$column eq "w" ? $centre - $strip_width / 2.0 - $width : $centre + $strip_width / 2.0}]
    set y [expr {[snap $edge_y $grid] + ($rows - 1 - $row) * [row_pitch $lef]}]
    return [list $x $y]
  }

  proc strip {lef} {
    variable strip_width
    lassign [die $lef] x0 y0 x1 y1
    set centre [expr {$x1 / 2.0}]
    return [list [expr {$centre - $strip_width / 2.0}] $y0 [expr {$centre + $strip_width / 2.0}] $y1]
  }
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef
  puts [outline::$what $lef]
}
