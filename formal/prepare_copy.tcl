# One copy of fpi_slice for the proofs: flattened, clock gates turned into flop enables and the five
# macros cut out, so that their pins become ports of the copy.
# Internal signals named after OUTPUT.il, as NAME or NAME:WIDTH, are copied to ports called probe_
# and their last name.
# usage: yosys -c prepare_copy.tcl -- RTL_DIR MODULE_NAME OUTPUT.il ?SIGNAL ...?

set arguments [lrange $argv [expr {[lsearch $argv --] + 1}] end]
lassign $arguments rtl_dir module_name output
set probes [lrange $arguments 3 end]
set formal_dir [file dirname [file normalize [info script]]]
set work_dir [file dirname $output]

# READ
yosys read_verilog -sv $formal_dir/blackboxes.v
yosys read_slang --top fpi_slice -j 1 --ignore-timing -I$rtl_dir/common \
  $rtl_dir/common/fpi_pkg.sv $rtl_dir/common/fpi_clock_gate.sv \
  $rtl_dir/common/fpi_sram_256x32.sv $rtl_dir/common/fpi_sram_256x64.sv \
  {*}[lsort [glob $rtl_dir/slice/*.sv]]
yosys hierarchy -top fpi_slice
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys chformal -remove
yosys opt_clean
yosys write_rtlil $work_dir/$module_name.raw.il

# CLOCK GATES
exec tclsh $formal_dir/ungate_clocks.tcl $work_dir/$module_name.raw.il $work_dir/$module_name.ungated.il
yosys design -reset
yosys read_verilog -sv $formal_dir/blackboxes.v
yosys read_rtlil $work_dir/$module_name.ungated.il
yosys hierarchy -top fpi_slice
yosys check -assert

# MACRO CUT
yosys expose -evert t:fakeram*
yosys cd fpi_slice
foreach {macro prefix} {u_issue.u_tag.u_macro tag_macro u_issue.g_way[0].u_way.u_macro way0_macro
    u_issue.g_way[1].u_way.u_macro way1_macro u_issue.g_way[2].u_way.u_macro way2_macro
    u_issue.g_way[3].u_way.u_macro way3_macro} {
  foreach {pin port} {ce_in enable we_in write addr_in address wd_in write_data rd_out read_data} {
    yosys rename $macro.$pin ${prefix}_$port
  }
  yosys delete -port $macro.clk
}
foreach probe $probes {
  lassign [split $probe :] signal width
  set port probe_[lindex [split $signal .] end]
  yosys add -output $port [expr {$width eq "" ? 1 : $width}]
  yosys connect -set $port $signal
}
yosys cd
yosys delete =fakeram7_256x32 =fakeram_256x64 =ICGx1_ASAP7_75t_L
yosys rename fpi_slice $module_name
yosys opt_clean
yosys write_rtlil $output
