# Two of the seven standard cells are SLVT (29%) and hold1 is a hold buffer, so both limits are exceeded.
# The tap cell is no standard cell.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def [file join [file dirname [info script]] cell_mix_slvt.def]
write_db $::env(CELL_MIX_ODB)
