# INSTANCE NAMES
# A netlist can't hold an instance and a net of one name, as the H-tree's buffers and their output
# nets have. Such an instance takes a _buffer suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "Instances renamed apart from nets: $renamed"
