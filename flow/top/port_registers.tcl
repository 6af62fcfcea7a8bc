# RESPONSE PORT REGISTERS
# The response merge's port registers (rsp_data and port_valid_q) drive the north pins rsp0_* and
# rsp1_*, and take their load enable from rsp0_ready and rsp1_ready, which arrive 450 ps into the
# cycle. The merge's sixteen queues draw the rest of it between the slices: on the top of commit
# b863812 its port registers lay 150 to 215 um below their pins, flat timing at SS missed setup by
# 61.1 ps at rsp0_valid and by up to 25.6 ps at the rsp_data registers, and the ECO left the
# rsp_data registers 20.4 ps short. Each port register is therefore placed below its own pin and
# held FIRM through global placement, so that the merge's select logic gathers between the queues
# and the registers. The resizer's hook frees them (place_buffers.tcl), and detailed placement
# legalizes them. Sourced before global placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The pin of each register: rsp_data[i] is bit i mod 48 of lane i / 48.
proc port_of_register {name} {
  if {[regexp {^u_response_merge\.rsp_data\\?\[(\d+)\\?\]} $name -> index]} {
    return "rsp[expr {$index / 48}]_data\[[expr {$index % 48}]\]"
  }
  if {[regexp {^u_response_merge\.port_valid_q\\?\[(\d+)\\?\]} $name -> lane]} {
    return "rsp${lane}_valid"
  }
  return ""
}

# Rows from the top of the core down, with their orientation.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows [lsort -integer -decreasing -index 0 $rows]

set placed 0
set ::port_registers {}
foreach inst [$block getInsts] {
  set port [port_of_register [$inst getName]]
  if {$port eq ""} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_registers: no port $port for [$inst getName]"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  # Below the port buffers' row, four rows deep, so that neighbouring bits do not overlap.
  set bit [expr {[regexp {\[(\d+)\\?\]} [$inst getName] -> index] ? $index : 0}]
  lassign [lindex $rows [expr {2 + $bit % 4}]] y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::port_registers [$inst getName]
  incr placed
}
if {$placed != 98} {
  error "port_registers: $placed response port registers found, 98 expected"
}
puts "port registers: $placed response port registers held below their pins"
