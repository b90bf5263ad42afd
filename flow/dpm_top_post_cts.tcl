# budgets against the built tree
set ::clock_tree_built 1
source $::env(DPM_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] dpm_top_clock_tree.tcl]

# trunk to the partitions
# The plan's trunk runs along the distributor column from the core_clk pin to the four partitions' clock pins:
# a root buffer beside the port, one branch buffer between each pair of partitions and one buffer beside each
# partition's pin, so that no wire is longer than about 60 um.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_x [expr {([$core xMin] / double($micron)) + 3.0}]
set port_net [[$block findBTerm core_clk] getNet]
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
set pins {}
foreach entry $::dpm_partition_clock_pins {
  lassign $entry name net_name
  if {$net_name ne [$port_net getName]} {
    error "$name/core_clk was on $net_name, not on the core_clk port's net"
  }
  set iterm [[$block findInst $name] findITerm core_clk]
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $name $iterm]
}
set pins [lsort -real -index 0 $pins]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
set root_net [trunk_buffer partition_trunk_root $trunk_x $root_y $port_net]
foreach {side members} [list south [lrange $pins 0 1] north [lrange $pins 2 3]] {
  set branch_y [expr {([lindex $members 0 0] + [lindex $members 1 0]) / 2.0}]
  set branch_net [trunk_buffer partition_trunk_$side $trunk_x $branch_y $root_net]
  foreach member $members {
    lassign $member y name iterm
    set pin_net [trunk_buffer partition_trunk_$name [expr {$trunk_x + 3.0}] $y $branch_net]
    $iterm connect $pin_net
    puts [format "trunk: %s/core_clk at y %.1f um from branch %s at y %.1f um" $name $y $side $branch_y]
  }
}
detailed_placement
estimate_parasitics -placement

# top's tree and partitions balanced
set ::top_balance_insertion [::top_balance_view_insertion $::env(DPM_BLOCK_SLOW_LIBS)]
source [file join [file dirname [info script]] dpm_top_clock_balance.tcl]
set micron [$block getDbUnitsPerMicron]
report_clock_skew -setup

# scan chains
# The top's own chains start on scan_in ports that drove nothing when the ports were buffered, so their
# first flops get a port buffer here. The long links that regrouping makes are left to the repair after
# global routing. A repair_design here put two repeaters of one net into different channels between the
# partitions, and global routing then overflowed across the strip between them (route-top-e).
source [file join [file dirname [info script]] restitch.tcl]
estimate_parasitics -placement
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) / double($micron)}]
  set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($micron)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name scan_input_$port_buffers -net_name scan_input_net_$port_buffers
  incr port_buffers
}
puts "$port_buffers scan_in ports buffered"
detailed_placement
estimate_parasitics -placement

# setup and hold repair
# Hold repair at the top needs more than the default fifth of the instance count in buffers.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
