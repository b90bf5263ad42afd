# M7 is the top routing layer again, and the M8 obstruction that opened M7 to the global router over the
# partitions goes (dpm_top_pre_grt.tcl).
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M8"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "expected one M8 obstruction from global routing, found $removed"
}
set_routing_layers -signal M2-M7 -clock M4-M7
puts "detailed routing on M2 to M7"
