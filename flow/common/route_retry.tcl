# DETAILED ROUTE IN PLACE, WITH RETRIES
# On a routed database the detailed router can stop on a pin without an access point (DRT-1231), on
# nets that were not touched. route_with_retries then takes out the wires of every net of each such
# pin's cell and of the cells within 2 um and one row around it, except clock nets and nets of more
# than 8 pins (rerouted in place, such nets lost their slew), and runs the route again, up to four
# times.
# Returns whether the last route stopped.

namespace eval route_retry {}

proc route_retry::once {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

proc route_retry::free_around {block inst_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "route_retry: no instance $inst_name to free"
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  set ax0 [expr {[$box xMin] - $reach}]
  set ax1 [expr {[$box xMax] + $reach}]
  set ay0 [expr {[$box yMin] - $row_height}]
  set ay1 [expr {[$box yMax] + $row_height}]
  set freed 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $ax0 || [$obox xMin] > $ax1 || [$obox yMax] <= $ay0 || [$obox yMin] >= $ay1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

proc route_retry::route_with_retries {block route_args} {
  lassign [once $route_args] failed message text
  for {set retry 1} {$failed && $retry <= 4} {incr retry} {
    # The router names every pin that it found without an access point; the ECO's second try of the
    # top stopped on the second of two named in its first stop.
    set names [lsort -unique [regexp -all -inline {Pin \S+/[^/\s]+ does not have access point} $text]]
    if {![llength $names]} {
      break
    }
    set freed 0
    foreach line $names {
      regexp {Pin (\S+)/[^/\s]+ does not have} $line -> inst_name
      incr freed [free_around $block $inst_name]
    }
    puts "Route stopped at [llength $names] pins without an access point; retry $retry with $freed wires taken out around them"
    lassign [once $route_args] failed message text
  }
  if {$failed} {
    puts "Route stopped: $message"
  }
  return $failed
}
