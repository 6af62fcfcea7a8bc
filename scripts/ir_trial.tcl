# IR TRIAL ON THE ROUTED TOP
# Builds the top's power grid again on a routed database (IR_BASE, by default the base layout) as the
# floorplan stage builds it, from flow/top/pdn.tcl and flow/top/pdn_release.tcl with the supply feeds
# of flow/top/pdn_feeds.tcl, with the M8 and M9 strap width and the band straps' width replaced by
# IR_STRAP_WIDTH and IR_BAND_WIDTH (um) where set, and writes the result as the variant IR_TRIAL,
# for 'signoff run --only ir -D top_layout=IR_TRIAL'. Signal wires are left as they are, so the
# result serves the drop analysis only.
foreach name {IR_TRIAL TOP_FLOW TOP_RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    error "ir_trial: $name is not set"
  }
}
set base_dir [expr {[info exists ::env(IR_BASE)] ? $::env(IR_BASE) : "$::env(TOP_RESULTS_DIR)/base"}]
set base [file normalize $base_dir/6_final.odb]
if {![file exists $base]} {
  error "ir_trial: no routed top at $base"
}
source $::env(TOP_FLOW)/outline.tcl
read_db $base
pdngen -ripup

set file [open $::env(TOP_FLOW)/pdn.tcl]
set script [read $file]
close $file
foreach {variable name} {strap_width IR_STRAP_WIDTH band_width IR_BAND_WIDTH} {
  if {[info exists ::env($name)]} {
    if {![regsub "set $variable \[0-9.\]+" $script "set $variable $::env($name)" script]} {
      error "ir_trial: flow/top/pdn.tcl sets no $variable"
    }
  }
}
eval $script
pdngen
source $::env(TOP_FLOW)/pdn_release.tcl

set out $::env(TOP_RESULTS_DIR)/$::env(IR_TRIAL)
file mkdir $out
write_db $out/6_final.odb
file delete -force $out/6_final.gds
file link -symbolic $out/6_final.gds [file normalize $base_dir/6_final.gds]
