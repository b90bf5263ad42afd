# M7 over the partitions, for the global router
# The global router blocks its top layer over a block whose obstructions reach the layer below it. With M7 on
# top and the partitions' obstructions up to M6, no net crossed the partition stack: a clock net between
# two channels ran round the stack's east end, 313 um routed for a 137 um span, the top's tree came out
# 90 ps later on global-route parasitics than on the placement estimate, and the repair after global routing
# took 5,455 hold buffers and 56 minutes (route-top-f and route-top-h). The router therefore gets M8 as its
# top layer, with an obstruction over the whole die on M8 so that no net uses it, and M7 over the stack is
# open. Detailed routing gets M7 back as its top layer (dpm_top_pre_drt.tcl).
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal M2-M8 -clock M4-M8
puts "global routing on M2 to M7 under an M8 obstruction, M7 open over the partitions"
