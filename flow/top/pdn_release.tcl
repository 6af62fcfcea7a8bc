# The M5 keep-outs served only pdngen and would block signal routing.
foreach obstruction $::top_pdn_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: [llength $::top_pdn_keepouts] M5 keep-outs released"

source $::env(TOP_FLOW)/pdn_feeds.tcl

source $::env(TOP_FLOW)/bands.tcl
