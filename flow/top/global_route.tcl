source [file join $::env(PROJECT_DIR) flow common grt_balance.tcl]

# H-TREE ON M6 AND M7
# The router counts a slice's clock pin as a register's, so the row nets take the signal layers and
# their east branches ran on M2, while the nets above them take the clock layers (M4 to M7). Each
# net is routed again on its own with both ranges at M6 and M7, after the balance, and its guides
# replace the earlier ones. Pins below M6 are reached by stacks in their own cell.
set htree_nets {htree_trunk htree_centre htree_north htree_south htree_row0 htree_row1 htree_row2 htree_row3}
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $htree_nets
global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A guide that spans more than one cell of the grid carries a wire, and every such guide must lie
# on M6 or M7.
foreach name $htree_nets {
  array unset wire
  set guides [[[ord::get_db_block] findNet $name] getGuides]
  set gcell [tcl::mathfunc::min {*}[lmap guide $guides {
    expr {max([[$guide getBox] dx], [[$guide getBox] dy])}}]]
  foreach guide $guides {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {max([$box dx], [$box dy]) <= $gcell} continue
    set wire($layer) [expr {[info exists wire($layer)] ? $wire($layer) : 0} + max([$box dx], [$box dy])]
  }
  set lengths {}
  foreach layer [lsort [array names wire]] {
    lappend lengths $layer [format %.1f [expr {$wire($layer) / 1000.0}]]
  }
  puts "H-tree guides of $name: $lengths"
  if {![llength $lengths] || [llength [array names wire -regexp {^M[0-5]$}]]} {
    error "the guides of $name are not on M6 and M7 alone: $lengths"
  }
}
