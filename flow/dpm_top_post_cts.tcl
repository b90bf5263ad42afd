# budgets against the built tree
set ::clock_tree_built 1
source $::env(DPM_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the partitions' insertion delay, the midpoint of the rising clock tree paths in the slow timing view
set view [open $::env(DPM_BLOCK_SLOW_LIBS)]
set text [read $view]
close $view
foreach type {min max} {
  set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "no ${type}_clock_tree_path in $::env(DPM_BLOCK_SLOW_LIBS)"
  }
  dict set tree_path $type [expr {$value * 1e-12}]
}
set insertion [expr {([dict get $tree_path min] + [dict get $tree_path max]) / 2}]
if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> partition]} {
  error "no cell in $::env(DPM_BLOCK_SLOW_LIBS)"
}

# trunk to the partitions
# The plan's trunk runs along the distributor column from the core_clk pin to the four partitions' clock pins:
# a root buffer beside the port, one branch buffer between each pair of partitions and one buffer beside each
# partition's pin, so that no wire is longer than about 60 um.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_x [expr {([$core xMin] / double($micron)) + 3.0}]
set port_net [[$block findBTerm core_clk] getNet]
set top_loads {}
foreach iterm [$port_net getITerms] {
  lappend top_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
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

# clock gates delayed to the registers' latency
# The tree builder puts the clock gates on its macro tree, whose branches it balances only coarsely against
# the register tree. Gated registers that clock ahead of the rest make the enables miss their gating checks,
# so each gate gets a chain of buffers ahead of its clock pin that brings the mean latency of its registers
# to that of the ungated ones at the slow corner.
set block [ord::get_db_block]
proc core_latencies {} {
  set result {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set result [[[sta::sta_to_db_pin $pin] getInst] getName] [list $clock [dict get $corners slow]]
    }
  }
  return $result
}
set latency [core_latencies]

proc gate_registers {gate latency} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $latency $name]} {
        lappend registers $name
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

set gated {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set registers [gate_registers $inst $latency]
  dict set gates [$inst getName] $registers
  foreach name $registers {
    dict set gated $name 1
  }
}

set totals {}
dict for {name entry} $latency {
  if {[dict exists $gated $name] || [[[$block findInst $name] getMaster] isBlock]} continue
  lassign $entry clock delay
  dict lappend totals $clock $delay
}
set target {}
dict for {clock delays} $totals {
  dict set target $clock [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays]}]
  puts [format "%s: ungated registers at %.1f ps mean latency" $clock [expr {[dict get $target $clock] * 1e12}]]
}

# A gate behind another gate starts from the delay put in ahead of that one, so the nearest gate upstream
# of each is found through the tree's buffers, and the gates are done from the root down.
proc upstream_gate {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICGx* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set upstream {}
set depth {}
foreach name [dict keys $gates] {
  dict set upstream $name [upstream_gate [$block findInst $name]]
}
foreach name [dict keys $gates] {
  set level 0
  set above [dict get $upstream $name]
  while {$above ne ""} {
    incr level
    set above [dict get $upstream $above]
  }
  lappend depth [list $level $name]
}

set stage_delay 25e-12
set inserted 0
set added {}
set micron [$block getDbUnitsPerMicron]
foreach entry [lsort -integer -index 0 $depth] {
  set name [lindex $entry 1]
  set registers [dict get $gates $name]
  set above [dict get $upstream $name]
  set before [expr {$above eq "" ? 0.0 : [dict get $added $above]}]
  dict set added $name $before
  if {![llength $registers]} continue
  set gate [$block findInst $name]
  set clock [lindex [dict get $latency [lindex $registers 0]] 0]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [lindex [dict get $latency $register] 1]}]
  }
  set shortfall [expr {[dict get $target $clock] - $sum / [llength $registers] - $before}]
  set stages [expr {max(0, min(20, int(round($shortfall / $stage_delay))))}]
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $name/CLK] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name gate_delay_${name}_$stage -net_name gate_clock_${name}_$stage
  }
  dict set added $name [expr {$before + $stages * $stage_delay}]
  incr inserted $stages
  puts [format "%s: %d registers, %.1f ps early, %d buffers" $name [llength $registers] [expr {$shortfall * 1e12}] $stages]
}
puts "$inserted delay buffers ahead of [dict size $gates] clock gates"

# partitions and the top's tree brought together
# A partition's registers clock at its pin's latency plus its own insertion delay. Whichever side is early
# then gets one shared chain: ahead of the trunk's root when the partitions are, or ahead of everything the
# tree builder made when the top's registers are, so that all paths inside either side share it. A
# partition still early after that gets buffers ahead of its own pin.
proc partition_arrivals {insertion partition} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] getName] ne $partition} continue
      dict set arrivals [$inst getName] [list $clock [expr {[dict get $corners slow] + $insertion}]]
    }
  }
  return $arrivals
}
set arrivals [partition_arrivals $insertion $partition]
if {[dict size $arrivals] != 4} {
  error "found [dict size $arrivals] partitions on the clock, not 4"
}
set sum 0.0
dict for {name entry} $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set shortfall [expr {[dict get $target core_clk] - $sum / 4}]
set stages [expr {min(30, int(round(abs($shortfall) / $stage_delay)))}]
if {$shortfall > 0} {
  set shared_loads [list [sta::find_pin partition_trunk_root/A]]
  set side partitions
} else {
  set shared_loads $top_loads
  set side "the top's tree"
}
for {set stage 0} {$stage < $stages} {incr stage} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $shared_loads \
    -location [list [expr {$trunk_x + 1.5}] [expr {$root_y + 2.0}]] \
    -buffer_name shared_delay_$stage -net_name shared_clock_$stage
}
puts [format "top's registers at %.1f ps, partitions' at %.1f ps: %d shared buffers ahead of %s" \
  [expr {[dict get $target core_clk] * 1e12}] [expr {$sum / 4 * 1e12}] $stages $side]
detailed_placement
estimate_parasitics -placement
set latency [core_latencies]
set totals {}
dict for {name entry} $latency {
  if {[dict exists $gated $name] || [[[$block findInst $name] getMaster] isBlock]} continue
  lassign $entry clock delay
  dict lappend totals $clock $delay
}
dict for {clock delays} $totals {
  dict set target $clock [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays]}]
}
set block_buffers 0
dict for {name entry} [partition_arrivals $insertion $partition] {
  lassign $entry clock arrival
  set shortfall [expr {[dict get $target $clock] - $arrival}]
  set stages [expr {max(0, min(20, int(round($shortfall / $stage_delay))))}]
  set pin [sta::find_pin $name/$clock]
  if {$pin eq "NULL" || $pin eq ""} {
    error "$name has no pin $clock"
  }
  set box [[[$block findInst $name] findITerm $clock] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [expr {$x - 1.0}] $y] \
      -buffer_name block_delay_${name}_$stage -net_name block_clock_${name}_$stage
  }
  incr block_buffers $stages
  puts [format "%s: registers at %.1f ps, %.1f ps early, %d buffers" $name [expr {$arrival * 1e12}] \
    [expr {$shortfall * 1e12}] $stages]
}
puts "$block_buffers delay buffers ahead of the partitions"
detailed_placement
estimate_parasitics -placement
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
