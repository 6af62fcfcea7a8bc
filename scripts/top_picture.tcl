read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set margin [expr {14 * $dbu}]
set x0 [expr {[$die xMin] - $margin}]
set y0 [expr {[$die yMin] - $margin}]
set x1 [expr {[$die xMax] + $margin}]
set y1 [expr {[$die yMax] + $margin}]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / ($x1 - $x0)}]

proc pixel_x {x} { upvar x0 x0 scale scale; return [expr {round(($x - $x0) * $scale)}] }
proc pixel_y {y} { upvar y1 y1 scale scale; return [expr {round(($y1 - $y) * $scale)}] }

# PORT GROUPS
# Each signal port lies on the north or south die edge. The ports of one interface are drawn as a bar
# outside the edge over the span of their pins, in the interface's colour. The token buses and the
# test ports take a second row, because they share the south edge with the memory link.
set port_groups {
  requests {req* rsp*} "#30d0f0" 0
  tokens {tok_*} "#f0a030" 1
  memory {mem_*} "#60e060" 0
  test {apb_* clk rst_n scan_* test_mode} "#f060f0" 1
}
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$bterm getBBox]
  set edge [expr {[$box yCenter] > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  set side [expr {[$box xCenter] < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
  foreach {group patterns colour row} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        # the token buses of the two columns are separate spans
        set key [list $edge $group [expr {$group eq "tokens" ? $side : ""}] $colour $row]
        dict lappend spans $key [$box xMin] [$box xMax]
        break
      }
    }
  }
}

# SLICE PIN EDGES
# The pins of each slice copy, by the outline edge that they lie on: the spine edge in the colour of
# the requests, the north and south edges (the token stage) in the colour of the token buses.
set slice_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set distance [dict create \
      west [expr {abs([$box xCenter] - [$outline xMin])}] east [expr {abs([$box xCenter] - [$outline xMax])}] \
      south [expr {abs([$box yCenter] - [$outline yMin])}] north [expr {abs([$box yCenter] - [$outline yMax])}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$edge in {west east}} {
      dict lappend pins $edge [$box yMin] [$box yMax]
    } else {
      dict lappend pins $edge [$box xMin] [$box xMax]
    }
  }
  dict for {edge span} $pins {
    lappend slice_edges $outline $edge [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span]
  }
}

# H-TREE
# The routed segments of the clock port's net and of the H-tree from its root to the slices' clock
# pins, drawn over the picture in a colour of their own, since at this scale the GUI draws them one
# pixel wide. The spine taps' nets belong to the spine's own tree and are left out.
set htree_segments {}
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]] && ![string match htree_spine* [$net getName]]} {
    lappend clock_nets $net
  }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isSegment]} {
        lappend htree_segments [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
if {![llength $htree_segments]} {
  error "top picture: the H-tree has no routed segment in $::env(PICTURE_ODB)"
}

# LAYOUT
# The GUI draws without a window. Power nets, signal routing and fill cells are left out so that the
# outlines, the spine's cells and the clock nets stay legible at the README's size.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  save_image -area [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y1]] -width $width $::env(PICTURE_PNG)
} false

# PIN BARS
set bar [expr {max(4, round(1.5 * $dbu * $scale))}]
set draw [list -stroke none]
dict for {key xs} $spans {
  lassign $key edge group side colour row
  set left [pixel_x [tcl::mathfunc::min {*}$xs]]
  set right [pixel_x [tcl::mathfunc::max {*}$xs]]
  set offset [expr {2 + $row * ($bar + 2)}]
  set edge_y [pixel_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set top [expr {$edge eq "north" ? $edge_y - $offset - $bar : $edge_y + $offset}]
  lappend draw -fill $colour -draw "rectangle $left $top $right [expr {$top + $bar}]"
}
foreach {outline edge low high} $slice_edges {
  switch $edge {
    west {
      set box [list [pixel_x [$outline xMin]] [pixel_y $high] [expr {[pixel_x [$outline xMin]] + $bar}] [pixel_y $low]]
    }
    east {
      set box [list [expr {[pixel_x [$outline xMax]] - $bar}] [pixel_y $high] [pixel_x [$outline xMax]] [pixel_y $low]]
    }
    north {
      set box [list [pixel_x $low] [pixel_y [$outline yMax]] [pixel_x $high] [expr {[pixel_y [$outline yMax]] + $bar}]]
    }
    south {
      set box [list [pixel_x $low] [expr {[pixel_y [$outline yMin]] - $bar}] [pixel_x $high] [pixel_y [$outline yMin]]]
    }
  }
  set colour [expr {$edge in {west east} ? "#30d0f0" : "#f0a030"}]
  lappend draw -fill $colour -draw "rectangle [join $box]"
}

set half [expr {max(1, round(0.8 * $dbu * $scale))}]
lappend draw -fill white
foreach {left bottom right top} $htree_segments {
  set centre_x [expr {([pixel_x $left] + [pixel_x $right]) / 2}]
  set centre_y [expr {([pixel_y $bottom] + [pixel_y $top]) / 2}]
  set box [list [expr {min([pixel_x $left], $centre_x - $half)}] [expr {min([pixel_y $top], $centre_y - $half)}] \
    [expr {max([pixel_x $right], $centre_x + $half)}] [expr {max([pixel_y $bottom], $centre_y + $half)}]]
  lappend draw -draw "rectangle [join $box]"
}

exec convert $::env(PICTURE_PNG) {*}$draw $::env(PICTURE_PNG)
puts "top picture: [expr {[llength $htree_segments] / 4}] H-tree segments, [dict size $spans] port spans, [expr {[llength $slice_edges] / 4}] slice pin edges"
