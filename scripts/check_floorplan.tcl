read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TARGETS
set targets {}
set file [open $::env(FLOORPLAN_TARGETS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#" && [lindex $line 0] eq $level} {
    lappend targets [lrange $line 1 end]
  }
}
close $file
if {![llength $targets]} {
  error "$::env(FLOORPLAN_TARGETS) has no targets for $level"
}

proc targets_of {key} {
  set found {}
  foreach entry $::targets {
    if {[lindex $entry 0] eq $key} {
      lappend found [lrange $entry 1 end]
    }
  }
  return $found
}

# Every target that is looked at gets a verdict, and a miss names what was found.
set checked {}
set misses {}
set figures {}

proc check {target} {
  if {$target ni $::checked} {
    lappend ::checked $target
  }
}

proc miss {target message} {
  check $target
  dict lappend ::misses $target $message
}

proc figure {target message} {
  check $target
  dict lappend ::figures $target $message
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# FLOW SETTINGS
# The flow's configuration is read by make itself, so that includes and overrides count as in the flow.
set setting_names {MAX_ROUTING_LAYER}
foreach entry [targets_of halo] {
  lappend setting_names {*}$entry
}
set rule "floorplan-settings: ; @\$(foreach name,$setting_names,echo '\$(name)=\$(\$(name))';)"
set settings {}
foreach line [split [exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s \
    -f $::env(FLOORPLAN_CONFIG) --eval $rule floorplan-settings 2>@1] \n] {
  if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
puts "Flow settings of $::env(FLOORPLAN_CONFIG): $settings"

# CELLS AND MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc cells_in {x0 y0 x1 y1} {
  set found {}
  foreach inst $::cells {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# UTILIZATION
foreach entry [targets_of utilization] {
  lassign $entry wanted tolerance
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  figure utilization [format "%.1f%% of the core, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $wanted}] [expr {100 * $tolerance}]]
  if {abs($utilization - $wanted) > $tolerance} {
    miss utilization [format "%.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * ($wanted - $tolerance)}] [expr {100 * ($wanted + $tolerance)}]]
  }
}

foreach entry [targets_of aspect] {
  lassign $entry wanted tolerance
  set aspect [expr {double([$die dx]) / [$die dy]}]
  figure aspect [format "%s x %s um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect - $wanted) > $tolerance} {
    miss aspect [format "%.3f:1 against %.2f:1 within %.2f" $aspect $wanted $tolerance]
  }
}

# MACROS
# A macro's pin edge is the edge that all its signal pins lie next to.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x0 [$box xMax]
  set y0 [$box yMax]
  set x1 [$box xMin]
  set y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set quarter_x [expr {[$box getDX] / 4}]
  set quarter_y [expr {[$box getDY] / 4}]
  if {$x1 <= [$box xMin] + $quarter_x} { return west }
  if {$x0 >= [$box xMax] - $quarter_x} { return east }
  if {$y1 <= [$box yMin] + $quarter_y} { return south }
  if {$y0 >= [$box yMax] - $quarter_y} { return north }
  return mixed
}

proc macros_of {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

foreach entry [targets_of macro_row] {
  set edge [lindex $entry 0]
  foreach inst $macros {
    set box [$inst getBBox]
    set distance [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$distance > $row_height || $distance < 0} {
      miss macro_row "[$inst getName] stands [um $distance] um off the core's $edge edge"
    }
    if {[$box yMin] != [[[lindex $macros 0] getBBox] yMin]} {
      miss macro_row "[$inst getName] is out of line with [[lindex $macros 0] getName]"
    }
  }
  figure macro_row "[llength $macros] macros along the $edge edge"
}

set channels {}
foreach entry [targets_of macro_pairs] {
  set pair_macros [macros_of [lindex $entry 0]]
  if {[llength $pair_macros] == 0 || [llength $pair_macros] % 2} {
    miss macro_pairs "[llength $pair_macros] macros of [lindex $entry 0] make no pairs"
  }
  foreach {west east} $pair_macros {
    set pair "[$west getName] and [$east getName]"
    set edges [list [pin_edge $west] [pin_edge $east]]
    if {$edges ne {east west}} {
      miss macro_pairs "$pair have their pins on the [join $edges { and }] edges ([$west getOrient], [$east getOrient])"
      continue
    }
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set y1 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    lappend channels [list $pair $x0 $y0 $x1 $y1]
    figure macro_pairs "$pair face a [um [expr {$x1 - $x0}]] um channel"
  }
}

foreach entry [targets_of macro_nearest] {
  lassign $entry edge master
  foreach inst [macros_of $master] {
    foreach other $macros {
      set east_of [expr {[[$other getBBox] xMax] > [[$inst getBBox] xMax]}]
      if {$other ne $inst && ($edge eq "east" ? $east_of : !$east_of)} {
        miss macro_nearest "[$other getName] lies nearer the $edge edge than [$inst getName]"
      }
    }
    figure macro_nearest "[$inst getName] ([$inst getOrient]) nearest the $edge edge"
  }
}

# KEEP-OUTS
foreach entry [targets_of channel_max] {
  set limit [lindex $entry 0]
  foreach channel $channels {
    lassign $channel pair x0 y0 x1 y1
    if {($x1 - $x0) > $limit * $dbu} {
      miss channel "the channel of $pair is [um [expr {$x1 - $x0}]] um wide, over $limit um"
    }
    set inside [cells_in $x0 $y0 $x1 $y1]
    if {[llength $inside]} {
      miss channel "[llength $inside] cells in the channel of $pair, first [lindex $inside 0]"
    }
  }
  figure channel "[llength $channels] pin channels, at most $limit um"
}

foreach entry [targets_of halo] {
  set halo {}
  foreach name $entry {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
    if {![string is double -strict $value] || $value <= 0} {
      miss halo "$name is '$value' in the flow's settings"
      set value 0
    }
    lappend halo [expr {round($value * $dbu)}]
  }
  lassign $halo halo_x halo_y
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [cells_in [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    if {[llength $inside]} {
      miss halo "[llength $inside] cells in the halo of [$inst getName], first [lindex $inside 0]"
    }
  }
  figure halo "[um $halo_x] x [um $halo_y] um around [llength $macros] macros"
}

# COLUMNS OF PARTITIONS
set columns {}
foreach entry [targets_of column] {
  lassign $entry side orientation names
  set x0 [$die xMax]
  set x1 [$die xMin]
  set above ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      miss columns "$name is not a placed block"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      miss columns "$name is [$inst getOrient], the $side column is $orientation"
    }
    if {$above ne ""} {
      set gap [expr {[[$above getBBox] yMin] - [$box yMax]}]
      if {[[$above getBBox] xMin] != [$box xMin]} {
        miss columns "$name is out of line with [$above getName]"
      }
      foreach channel [targets_of row_channel] {
        lassign $channel planned limit
        figure row_channel "[$above getName] to $name [um $gap] um (planned $planned)"
        if {$gap < 0 || $gap > $limit * $dbu} {
          miss row_channel "[$above getName] to $name is [um $gap] um, not 0 to $limit um"
        }
      }
    }
    set above $inst
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  dict set columns $side [list $x0 $x1]
  figure columns "$side column $orientation from x [um $x0] to [um $x1] um"
}

if {[dict size $columns]} {
  lassign [dict get $columns west] west_x0 west_x1
  lassign [dict get $columns east] east_x0 east_x1
  foreach entry [targets_of strip] {
    lassign $entry low high
    set strip [expr {$east_x0 - $west_x1}]
    figure strip "[um $strip] um between the columns"
    if {$strip < $low * $dbu || $strip > $high * $dbu} {
      miss strip "the spine strip is [um $strip] um, not $low to $high um"
    }
  }
}

# PINS
# Span along the edge, in database units.
proc span {name edge} {
  global die columns dbu
  set along [expr {$edge in {north south} ? [list [$die xMin] [$die xMax]] : [list [$die yMin] [$die yMax]]}]
  switch -- [lindex $name 0] {
    any { return $along }
    middle {
      set centre [expr {([lindex $along 0] + [lindex $along 1]) / 2}]
      set width [expr {round([lindex $name 1] * $dbu)}]
      return [list [expr {$centre - $width}] [expr {$centre + $width}]]
    }
    west_column { return [dict get $columns west] }
    east_column { return [dict get $columns east] }
    spine { return [list [lindex [dict get $columns west] 1] [lindex [dict get $columns east] 0]] }
    inner {
      lassign [dict get $columns west] west_x0 west_x1
      lassign [dict get $columns east] east_x0 east_x1
      return [list [expr {($west_x0 + $west_x1) / 2}] [expr {($east_x0 + $east_x1) / 2}]]
    }
  }
  error "unknown span $name"
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc box_edge {box} {
  global die
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set pin_rules [targets_of pins]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}
# Misses are grouped by what is wrong, so that a misplaced group shows as one line.
if {[llength $pin_rules]} {
  set placed {}
  set wrong {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set rule ""
    foreach candidate $pin_rules {
      if {[matches $name [lindex $candidate 3]]} {
        set rule $candidate
        break
      }
    }
    set box [pin_box $bterm]
    if {$rule eq "" || $box eq ""} {
      dict lappend wrong [expr {$rule eq "" ? "match no rule" : "have no pin"}] $name
      continue
    }
    lassign $rule edge layers where
    set layer [[$box getTechLayer] getName]
    set found [box_edge $box]
    set position [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lassign [span $where $edge] low high
    if {$found ne $edge} {
      dict lappend wrong "are on the $found edge, not $edge" $name
    } elseif {$position < $low || $position > $high} {
      dict lappend wrong "lie outside $where ([um $low] to [um $high] um) of the $edge edge" $name
    }
    if {$layer ni $layers} {
      dict lappend wrong "are on $layer, not [join $layers { or }]" $name
    }
    dict incr placed "$found $layer"
  }
  dict for {where count} $placed {
    figure pins "$count on $where"
  }
  dict for {message names} $wrong {
    miss pins "[llength $names] ports $message: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? { ...} : {}}]"
  }
}

proc pin_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach entry [targets_of aligned] {
  lassign $entry from to
  set count 0
  foreach bterm $signal_ports {
    if {![regexp "^${from}(\\\[\[0-9\]+\\\])\$" [$bterm getName] -> bit]} continue
    set partner [$block findBTerm $to$bit]
    if {$partner eq "NULL" || [pin_box $partner] eq "" || [pin_box $bterm] eq ""} {
      miss aligned "$to$bit has no pin to line up with [$bterm getName]"
    } elseif {[pin_x [pin_box $bterm]] != [pin_x [pin_box $partner]]} {
      miss aligned "[$bterm getName] and $to$bit lie [um [expr {[pin_x [pin_box $partner]] - [pin_x [pin_box $bterm]]}]] um apart"
    }
    incr count
  }
  figure aligned "$count bits of $from over $to"
}

foreach entry [targets_of token_x] {
  lassign $entry port name pin
  set inst [$block findInst $name]
  set count 0
  foreach bterm $signal_ports {
    if {![regexp "^${port}(\\\[\[0-9\]+\\\])\$" [$bterm getName] -> bit]} continue
    set box [pin_box $bterm]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin$bit]}]
    if {$iterm eq "NULL" || $box eq ""} {
      miss token_x "[$bterm getName] or $name/$pin$bit is missing"
      continue
    }
    set offset [expr {abs([pin_x $box] - [pin_x [$iterm getBBox]])}]
    if {2 * $offset >= [[$box getTechLayer] getPitch]} {
      miss token_x "[$bterm getName] lies [um $offset] um off $name/$pin$bit"
    }
    incr count
  }
  figure token_x "$count bits of $port over $name/$pin"
}

# SCAN CHAINS
# A chain runs from flop to flop through the SI pins, with buffers and inverters between them, and
# through the scan pins of blocks. Functional loads of the same nets are passed over.
set scan_cells [lindex [targets_of scan_cells] 0 0]
set repeaters {BUF* HB* INV* CKINV*}

proc chain_ends {net} {
  set ends {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend ends [list block [$inst getName] $pin]
        }
      } elseif {$pin eq "SI" && [matches $master $::scan_cells]} {
        lappend ends [list flop $inst]
      } elseif {[matches $master $::repeaters] || ([string match AND2x* $master] && [opened_by_test_mode $iterm])} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $ends
}

# The slices' scan ports pass the top through AND gates whose other input is test_mode, through buffers.
proc opened_by_test_mode {iterm} {
  set others {}
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getIoType] eq "INPUT" && $other ne $iterm && [$other getNet] ne "NULL"} {
      lappend others [$other getNet]
    }
  }
  if {[llength $others] != 1} {
    return 0
  }
  set net [lindex $others 0]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_roots $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[matches $master $::repeaters]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set clock_roots {}

set first_stages [lindex [targets_of first_stages] 0 0]
set chain_of {}
set listed_ports {}

foreach entry [targets_of chains] {
  lassign $entry clock indices
  foreach index $indices {
    set chain "scan_in\[$index\]"
    lappend listed_ports $index
    set bterm [$block findBTerm $chain]
    if {$bterm eq "NULL"} {
      miss chains "$chain is missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    while {1} {
      set ends [chain_ends $net]
      if {[llength $ends] != 1} {
        miss chains "chain $index splits or stops after $length flops: [llength $ends] next stages"
        break
      }
      lassign [lindex $ends 0] kind next
      if {$kind eq "port"} {
        set ending $next
        break
      }
      if {$kind ne "flop"} {
        miss chains "chain $index enters block $next"
        break
      }
      set name [$next getName]
      if {[dict exists $chain_of $name]} {
        miss chains "$name is on chains [dict get $chain_of $name] and $index"
        break
      }
      dict set chain_of $name $index
      incr length
      set root [clock_root $next]
      if {$root ne $clock} {
        miss chains "$name on chain $index is clocked by '$root', not $clock"
      }
      if {[matches $name $first_stages]} {
        miss chains "$name on chain $index is a synchronizer's first stage"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$ending ne "" && $ending ne "scan_out\[$index\]"} {
      miss chains "chain $index ends at $ending"
    }
    figure chains "$index: $length flops on $clock"
  }
}

foreach entry [targets_of chains_through] {
  lassign $entry per_block names
  foreach name $names {
    set inst [$block findInst $name]
    for {set pin 0} {$pin < $per_block} {incr pin} {
      set index [expr {[lsearch -exact $names $name] * $per_block + $pin}]
      lappend listed_ports $index
      set bterm [$block findBTerm "scan_in\[$index\]"]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$pin\]"]}]
      if {$bterm eq "NULL" || $iterm eq "NULL"} {
        miss chains "scan_in\[$index\] or $name/scan_out\[$pin\] is missing"
        continue
      }
      if {[chain_ends [$bterm getNet]] ne [list [list block $name "scan_in\[$pin\]"]]} {
        miss chains "scan_in\[$index\] does not lead to $name/scan_in\[$pin\] alone"
      }
      if {[chain_ends [$iterm getNet]] ne [list [list port "scan_out\[$index\]"]]} {
        miss chains "$name/scan_out\[$pin\] does not lead to scan_out\[$index\] alone"
      }
    }
  }
  figure chains "[llength $names] blocks with $per_block chains each"
}

if {[llength [targets_of chains]]} {
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && $index ni $listed_ports} {
      miss chains "[$bterm getName] belongs to no listed chain"
    }
  }
  set unchained {}
  foreach inst [$block getInsts] {
    if {[matches [[$inst getMaster] getName] $scan_cells] && ![dict exists $chain_of [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  if {[llength $unchained]} {
    miss chains "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
  }
  figure chains "[dict size $chain_of] scan flops in all"
}

# ROUTING LAYERS
foreach entry [targets_of max_routing_layer] {
  set wanted [lindex $entry 0]
  set setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
  if {$setting ne $wanted} {
    miss routing_layers "MAX_ROUTING_LAYER is '$setting' in the flow's settings, not $wanted"
  }
  set top [[$tech findLayer $wanted] getRoutingLevel]
  set highest 0
  foreach bterm $signal_ports {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          miss routing_layers "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set masters {}
  foreach inst $macros {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
          if {[$layer getRoutingLevel] > $top} {
            miss routing_layers "$name/[$mterm getName] has a pin on [$layer getName]"
          }
        }
      }
    }
  }
  figure routing_layers "MAX_ROUTING_LAYER $setting, signal pins up to M$highest"
}

# VERDICTS
# A miss listed in signoff/pending under floorplan/LEVEL/TARGET is open, and a row there that covers
# no miss is an error.
set pending {}
set pending_file $::env(FLOORPLAN_PENDING)
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set key [lindex [string trim $line] 0]
    if {[string match floorplan/$level/* $key]} {
      dict set pending $key 0
    }
  }
  close $file
}

set counts {met 0 missed 0 open 0}
foreach target $checked {
  set key floorplan/$level/$target
  set listed ""
  dict for {row used} $pending {
    if {[string match $row $key]} {
      set listed $row
    }
  }
  if {![dict exists $misses $target]} {
    set verdict met
  } elseif {$listed ne ""} {
    set verdict open
    dict set pending $listed 1
  } else {
    set verdict missed
  }
  dict incr counts $verdict
  puts [format "%-6s %-28s %s" $verdict $level/$target [join [expr {[dict exists $figures $target] ? [dict get $figures $target] : {}}] {; }]]
  if {[dict exists $misses $target]} {
    set found [dict get $misses $target]
    foreach message [lrange $found 0 9] {
      puts "         $message"
    }
    if {[llength $found] > 10} {
      puts "         and [expr {[llength $found] - 10}] more"
    }
  }
}
dict for {row used} $pending {
  if {!$used} {
    puts "missed $row in $pending_file covers no miss"
    dict incr counts missed
  }
}

puts "Floorplan targets of $level: [dict get $counts met] met, [dict get $counts missed] missed, [dict get $counts open] open"
flush stdout
if {[dict get $counts missed]} {
  exit 1
}
