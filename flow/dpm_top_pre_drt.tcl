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

# partition pin access
# With M7 open over the partitions, the router reached two of their M6 pins on the east edge by a via from
# M7 just inside the pin's inner end, whose M6 landing crossed into the partition's M6 obstruction (two shorts,
# route-top-i). A strip of M7 along each partition's east edge is kept free, so those pins are reached along
# M6 from the channel. The loop takes every block master, so the SRAM macros get the strip too.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(1.0 * $micron)}]
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  incr kept
}
puts "M7 kept free along the east edge of $kept blocks (the four partitions and the top's SRAM macros)"
