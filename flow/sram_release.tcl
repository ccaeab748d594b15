# The channel registers go back to the placer's status, so that detailed placement can move them
# when a later step resizes them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst sram_channel] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "SRAM channel: $released cells released after global placement"
