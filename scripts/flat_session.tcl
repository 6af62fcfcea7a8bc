# Both levels' final netlists, timed flat in one sta session for one corner and mode. The sign-off
# folders, corner and mode come from the environment (see mk/scripts.mk).
set project_root [file normalize [file join [file dirname [info script]] ..]]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set slice_signoff [required SLICE_SIGNOFF]
set top_signoff [required TOP_SIGNOFF]
set corner [required FLAT_CORNER]
set mode [required FLAT_MODE]
set slice_design [expr {[info exists ::env(SLICE_DESIGN)] ? $::env(SLICE_DESIGN) : "fpi_slice"}]
set top_design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "fpi_top"}]

set sdc_of_mode [dict create func constraints/fpi_top.sdc shift constraints/fpi_top_shift.sdc]
set kit_corner_of [dict create slow SS typical TT fast FF]
if {![dict exists $sdc_of_mode $mode] || ![dict exists $kit_corner_of $corner]} {
  puts "FAIL: no mode '$mode' or corner '$corner' (modes: [dict keys $sdc_of_mode], corners: [dict keys $kit_corner_of])"
  exit 1
}
set kit_corner [dict get $kit_corner_of $corner]

# INPUT FILES
set slice_netlist [existing $slice_signoff/layout/final.v]
set top_netlist [existing $top_signoff/layout/final.v]
set slice_spef [existing $slice_signoff/parasitics/$kit_corner.spef]
set top_spef [existing $top_signoff/parasitics/$kit_corner.spef]
set sdc [existing [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project_root/[dict get $sdc_of_mode $mode]"}]]

# LIBERTY
# Flops and clock gates come from the SEQ library of each flavour, the rest from the four logic groups.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
catch {suppress_msg 1212}
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [existing [lindex [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${kit_corner}_nldm_2*.lib.gz]] 0]]
  }
  read_liberty [existing $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${kit_corner}_nldm_220123.lib]
}
# The fakeram macros have a typical view only, which the SDC derates.
read_liberty [existing $lib_dir/fakeram_256x64.lib]
read_liberty [existing $lib_dir/fakeram7_256x32.lib]

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design $top_design} message] || !$message} {
  puts "FAIL: $top_design does not link: $message"
  exit 1
}

# The linker turns a cell or module that it cannot find into a black box, with a warning only.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  puts "FAIL: [llength $unlinked] instances have neither a Liberty cell nor a module, first [lindex $unlinked 0]"
  exit 1
}

set slices {}
foreach cell [get_cells * -filter is_hierarchical] {
  if {[get_property $cell ref_name] ne $slice_design} {
    puts "FAIL: [get_full_name $cell] is a [get_property $cell ref_name], not a $slice_design"
    exit 1
  }
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {![llength $slices]} {
  puts "FAIL: no $slice_design instance is linked from $slice_netlist"
  exit 1
}

# PARASITICS
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# A driver without loads carries no parasitics in either SPEF and is left out. Every other driver that
# the timer lists must be annotated.
proc loads_of {name} {
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set count 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name && [get_property $other direction] in {input bidirect}} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] ne $name && [get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set section ""
foreach line [split $report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    set loads [loads_of $name]
    if {$loads < 0} {
      puts "FAIL: report_parasitic_annotation names $name, which is no pin or port"
      exit 1
    } elseif {$loads == 0} {
      incr unloaded
    } else {
      lappend unannotated "$section $name"
    }
  } else {
    puts "FAIL: unparsed line of report_parasitic_annotation: $line"
    exit 1
  }
}
if {$section eq ""} {
  puts "FAIL: report_parasitic_annotation gave no count"
  exit 1
}
puts "Parasitics: [llength $unannotated] loaded drivers unannotated, $unloaded drivers without loads left out"

# CONSTRAINTS
# The port budgets in the SDC count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Session: $mode at $corner ($kit_corner), [llength $slices] copies of $slice_design in $top_design"
