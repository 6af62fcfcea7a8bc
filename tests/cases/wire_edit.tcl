# Applies the wire edits of WIRE_EDITS to the net of wire_edit.def (flow/common/wire_edit.tcl) and
# prints the route that it reads back.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_def [file join [file dirname [info script]] wire_edit.def]
source [file join [file dirname [info script]] .. .. flow common wire_edit.tcl]
set block [ord::get_db_block]
wire_edit::apply $block $::env(WIRE_EDITS) $::env(WIRE_EDIT_SCRATCH)
write_def $::env(WIRE_EDIT_SCRATCH)
puts [join [dict get [wire_edit::read_routes $::env(WIRE_EDIT_SCRATCH) jog] jog] \n]
