# BANDS
# The soft blockages over the bands (bands.tcl) also kept the global placer's port buffers in the
# strip. A port buffer whose pin lies beside a column goes back to the band at its pin's x, so that
# the token buses run straight from pin to slice, and the blockages are removed. Detailed placement
# legalizes the buffers.
source $::env(TOP_FLOW)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline::strip $::env(SLICE_LEF)] strip_x0 strip_y0 strip_x1 strip_y1
set core [$block getCoreArea]
set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      set pin [[lindex [[$iterm getNet] getBTerms] 0] getBBox]
    }
  }
  if {$pin eq ""} continue
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$x >= $strip_x0 * $dbu && $x <= $strip_x1 * $dbu} continue
  set y [expr {[$pin yMin] > ([$die yMax] / 2) ? [$core yMax] - 2 * $dbu : [$core yMin] + $dbu}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  incr moved
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "bands: $moved port buffers back beside their pins, soft blockages removed"

# RESPONSE PORT REGISTERS
# Held FIRM below their pins through global placement (port_registers.tcl); from here on they move like
# any other cell.
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_response_merge\.(rsp_data|port_valid_q)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed != 98} {
  error "place_buffers: $freed response port registers held, 98 expected"
}
puts "port registers: $freed response port registers freed"

# TEST MODE
# Both modes hold test_mode constant, so buffer_ports leaves its port alone and repair_design skips its
# net, which runs up the whole strip to the eight slices. The port gets a buffer here, and the constant
# is lifted for this step so that repair_design puts repeaters on the net. Later steps read the
# constraints again.
set block [ord::get_db_block]
set port_box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net test_mode -buffer_name test_mode_port_buffer \
  -location [list [expr {double([$port_box xMin]) / [$block getDbUnitsPerMicron]}] 2.0]
unset_case_analysis [get_ports test_mode]
