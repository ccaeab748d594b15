# Instances that share a name with a net break Verilog readers (Yosys stops on the netlist).
# Such instances get a suffix; nothing else in the database changes.
read_db $::env(ODB)
set block [ord::get_db_block]
array set nets {}
foreach net [$block getNets] {
  set nets([$net getName]) 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists nets($name)]} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "Renamed $renamed instances that shared a net's name"
write_db $::env(ODB)
