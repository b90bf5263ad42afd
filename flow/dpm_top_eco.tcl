# ECO on the top's routed database
# The top's own ECO stage. On extracted parasitics it balances the clock tree, copies tree buffers at slow
# clock pins, repairs slew, setup and hold, and routes the design again. Routing only the changed nets, in a
# second round where the first one moved the slack below zero, is written below but off (route_changed_only).
source $::env(DPM_SETTINGS)
source flow/liberty.tcl
source flow/dpm_top_clock_tree.tcl
set build $::env(DPM_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_route.odb
set block [ord::get_db_block]

# routing layers and the partitions' edge strips
# Global routing gets M8 as its top layer under an obstruction over the whole die, as in the global routing
# stage (dpm_top_pre_grt.tcl): with M7 on top it blocks M7 over the partitions, and the incremental route of
# the ECO then ended with congestion (GRT-0116). Detailed routing gets M2 to M7 and the obstruction goes,
# as in dpm_top_pre_drt.tcl, whose strips along the partitions' east edges are already in the database.
# Without the layer settings the router takes every layer, M8 and M9 with the supply straps too.
source flow/dpm_top_pre_grt.tcl
proc detailed_route_layers {} {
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
}
set strips 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpm_part"} continue
  incr partitions
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M7"
        && [$shape xMax] == [$box xMax] && [$shape yMin] == [$box yMin] && [$shape yMax] == [$box yMax]} {
      incr strips
    }
  }
}
if {$strips != $partitions} {
  error "expected an M7 strip at each of the $partitions partitions' east edges, found $strips"
}
set started [clock seconds]

proc extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# register clock pins at the slow corner, worst first
proc clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $pin]
  }
  lsort -real -decreasing -index 0 $slews
}

proc timing_report {stage file} {
  global clock_slew_limit
  set slews [clock_pin_slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $clock_slew_limit} {
      incr over
    }
  }
  set summary [dict create \
    setup [sta::format_time [sta::worst_slack_cmd max] 2] \
    hold [sta::format_time [sta::worst_slack_cmd min] 2] \
    tns [sta::format_time [sta::total_negative_slack_cmd max] 2] \
    slew [format %.1f [lindex $slews 0 0]] \
    slew_pin [lindex $slews 0 1] \
    slew_over $over \
    cells [cell_count]]
  set channel [open $file w]
  dict for {key value} $summary {
    puts $channel "$key $value"
  }
  puts $channel "\nclock pins over $clock_slew_limit ps at the slow corner"
  foreach entry [lrange $slews 0 [expr {max($over, 10) - 1}]] {
    puts $channel [format "%8.1f %s" {*}[lrange $entry 0 1]]
  }
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $file
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} >> $file
  puts "$stage: setup [dict get $summary setup] ps, hold [dict get $summary hold] ps, TNS [dict get $summary tns] ps,\
    clock-pin slew [dict get $summary slew] ps ([dict get $summary slew_over] pins over $clock_slew_limit ps)"
  return $summary
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr count
    }
  }
  return $count
}

# parasitics
# Global-route estimates go in first so that the resizer estimates the nets it changes. The extracted
# values then replace them on every net, with the platform's rules for both corners as at sign-off.
source $platform/setRC.tcl
estimate_parasitics -global_routing
define_process_corner -ext_model_index 0 X
extract $build/5_eco.spef

# The SDC is read after the parasitics, as at sign-off, because the port budgets follow the extracted
# mean clock arrival.
set ::clock_tree_built 1
source $build/flow.sdc
set_propagated_clock [all_clocks]

# The limit is sign-off's clock-pin slew at the typical corner, here held at the slow one. The repair
# works down to 8 ps below it, because routing every net again moves leaf wires: route-top-l's ECO mended
# the 29 pins over 60 ps that it saw (up to 77.7 ps), and after the reroute 14 others on the moment unit's
# log registers stood at 62.6 to 64.9 ps.
set clock_slew_limit 60
set clock_slew_repair 52
set before [timing_report before $reports/5_eco_before.rpt]

remove_fillers
set_dont_use $dont_use_cells

# insert_buffer asks the legalizer for a place, which crashes (SIGFPE) until detailed_placement has run in
# the session. A run with every cell locked sets it up and moves nothing.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend movable $inst
  }
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# slow clock pins
# Register clock pins over the repair threshold within 20 um of each other on one net are grouped. Each
# group gets a copy of the tree buffer that drives its net, fed from that buffer's own input and placed at
# the group's centroid, so that its registers keep the number of stages of the rest of the tree. A net
# that no buffer drives gets a buffer after its driver.
proc repair_clock_pins {} {
  global clock_slew_repair
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set slow_pins {}
  foreach entry [clock_pin_slews] {
    lassign $entry slew name pin
    if {$slew <= $clock_slew_repair} break
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set clock_buffer BUFx8_ASAP7_75t_L
  set clock_buffers 0
  dict for {net_name pins} $slow_pins {
    set groups {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach member $group {
          lassign $member other_x other_y
          if {abs($x - $other_x) + abs($y - $other_y) < 20 * $micron} {
            set near 1
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend rest $group
        }
      }
      set groups [linsert $rest 0 [linsert $joined 0 [list $x $y $pin]]]
    }
    set db_net [$block findNet $net_name]
    set driver [net_driver $db_net]
    set driver_master ""
    set driver_input ""
    if {$driver ne ""} {
      set driver_inst [$driver getInst]
      if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        set driver_master [$driver_inst getMaster]
        set driver_input [[$driver_inst findITerm A] getNet]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set loads {}
      foreach member $group {
        lassign $member x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $pin
      }
      set count [llength $group]
      set location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
      if {$driver_master ne "" && $driver_input ne "NULL"} {
        insert_buffer -buffer_cell [$driver_master getName] -net [get_nets $net_name] -load_pins $loads \
          -location $location -buffer_name eco_clkcopy -net_name eco_clkcopynet
        set copy [[net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
        set copy_input [$copy findITerm A]
        $copy_input disconnect
        $copy_input connect $driver_input
        puts [format "copy %s of %s for %d pins of %s at %.1f %.1f um" [$copy getName] [$driver_inst getName] \
          $count $net_name {*}$location]
      } else {
        insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $loads \
          -location $location -buffer_name eco_clkbuf -net_name eco_clknet
        puts [format "clock buffer for %d pins of %s at %.1f %.1f um" $count $net_name {*}$location]
      }
      incr clock_buffers
    }
  }
  return $clock_buffers
}

# the pins of each signal net
proc net_pins {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# clock balance on extracted parasitics
# The tree stage balances the top's leaves and the partitions' pins on the placement estimate, which on
# route-top-j put the leaves 32 ps later than extraction on average, and those behind the long branches up to
# 89 ps later; the global-route estimate put them 54 ps later on average. Extracted, the top's registers
# spread from 640.9 to 749.9 ps at SS while the partitions' pins with their insertion stood at 727 ps. Each
# tree cell of core_clk, from the port down, is therefore delayed here by buffers ahead of it until the
# latest leaf below it reaches the latest leaf of the tree. The buffers' delay is the median of the tree
# stage's balance buffers on the extracted chains, and the arrivals that follow are computed from it rather
# than estimated again, since an estimate would replace the extraction on each net that a buffer splits.
proc balance_clock {} {
  global block_libs
  # the tree stage's settings, from the level's flow settings
  set stream [open flow/dpm_top.mk]
  set settings [read $stream]
  close $stream
  foreach name {PORT CELL} {
    if {![regexp -line "^export DPM_CLOCK_BALANCE_$name = (\\S+)\$" $settings -> value]} {
      error "no DPM_CLOCK_BALANCE_$name in flow/dpm_top.mk"
    }
    dict set balance $name $value
  }
  set cell [dict get $balance CELL]
  set ::top_balance_insertion [::top_balance_view_insertion [dict get $block_libs slow]]
  ::top_balance_setup [dict get $balance PORT]
  set delays {}
  foreach inst [get_cells -quiet top_clock_balance_*] {
    if {[get_property $inst ref_name] ne $cell} continue
    set input [::top_balance_pin_arrival [get_pins -of_objects $inst -filter "direction==input"]]
    set output [::top_balance_pin_arrival [get_pins -of_objects $inst -filter "direction==output"]]
    if {$input eq "" || $output eq ""} continue
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] \
      -filter "direction==input"]
    if {[llength $loads] != 1 || [get_property [get_cells -of_objects $loads] ref_name] ne $cell} continue
    lappend delays [expr {$output - $input}]
  }
  if {[llength $delays] < 10} {
    error "only [llength $delays] chained $cell balance buffers to measure"
  }
  set delays [lsort -real $delays]
  set step [lindex $delays [expr {[llength $delays] / 2}]]
  set leaves [::top_balance_leaves]
  set target [::top_balance_report "extracted" $leaves]
  puts [format "clock balance: %.1f ps a buffer, the median of %d chained buffers" $step [llength $delays]]
  set depth [dict create]
  dict for {name leaf} $leaves {
    set path [dict get $leaf path]
    set count [llength $path]
    foreach tree_cell $path {
      incr count -1
      dict set depth $tree_cell $count
    }
  }
  set order {}
  dict for {tree_cell level} $depth {
    lappend order [list $level $tree_cell]
  }
  set shift [dict create]
  dict for {name leaf} $leaves {
    dict set shift $name 0.0
  }
  set inserted 0
  set padded 0
  foreach entry [lsort -integer -index 0 $order] {
    set tree_cell [lindex $entry 1]
    set latest -1e9
    set below {}
    dict for {name leaf} $leaves {
      if {[lsearch -exact [dict get $leaf path] $tree_cell] < 0} continue
      lappend below $name
      set latest [expr {max($latest, [dict get $leaf mean] + [dict get $shift $name])}]
    }
    set buffers [expr {min(8, int(round(($target - $latest) / $step)))}]
    if {$buffers < 1} continue
    if {[string match pins:* $tree_cell]} {
      set pins [get_pins [dict get $::top_balance_sinks [string range $tree_cell 5 end]]]
    } else {
      set pins [::top_balance_input [get_cells $tree_cell]]
    }
    for {set index 0} {$index < $buffers} {incr index} {
      ::top_balance_pad $pins $cell eco_clock_balance
    }
    foreach name $below {
      dict set shift $name [expr {[dict get $shift $name] + $buffers * $step}]
    }
    incr inserted $buffers
    incr padded
  }
  set low 1e9
  set high -1e9
  dict for {name leaf} $leaves {
    set arrival [expr {[dict get $leaf mean] + [dict get $shift $name]}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "clock balance: %d buffers at %d tree cells, leaf nets computed at %.1f to %.1f ps" \
    $inserted $padded $low $high]
  return $inserted
}

# placed cells locked, and released again
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# one round: repair, legalize, route the changed nets
proc eco_round {round} {
  global reports
  set block [ord::get_db_block]
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins]
  # The incremental session allows congestion, as its end below does. In the clean rebuild of e2e3929
  # (clean-b) the parasitics update after the 56th balance buffer stopped the stage with GRT-0232 (routing
  # congestion too high), with all placed cells moved and again with them locked; route-top-m's database
  # had passed the same step. Every net is routed globally again below, with the global routing stage's
  # congestion iterations.
  global_route -start_incremental -allow_congestion
  # Every placed cell is locked while the clock buffers go in. insert_buffer asks the legalizer for a place
  # beside the pin; in clean-b the 56th balance buffer, the 16th near the moment unit's clock column, had
  # the legalizer move all 25,030 placed cells. Locked, only the new buffers move (56 to 108 cells in a
  # run on clean-b's routed database); the legalization of the round places them again below.
  set locked [lock_placed]
  # The clock-pin copies go in ahead of the balance, so that the balance pads each copy's leaf net to the
  # tree's latest leaf like every other leaf. A copy drives only its group's pins over a short net, so it is
  # much faster than the loaded tree buffer that it copies: put in after the balance, as up to commit
  # 6bd8ee1, the copy of clkbuf_leaf_5_core_clk_regs for u_dist.table_took_q in rel1 brought that port
  # register's clock 67 ps ahead of the mean of the port registers at sign-off (limit 45.5 ps). The copies'
  # new nets are not extracted yet, so the balance reads the copy's input without the wire that routing
  # will add to it, and pads it by at most that wire's delay too much.
  set clock_buffers [repair_clock_pins]
  set balance_buffers 0
  if {$round == 1} {
    set ::top_balance_count 0
    set balance_buffers [balance_clock]
  }
  unlock $locked

  # slew, capacitance and fanout
  # Routing every net again lengthened some: route-top-k's repair mended 7 slew violations here, with 10%
  # of the limit kept free, and the routed database had 5 others, up to 0.371 ns against 0.32 ns; after the
  # swap stage two stayed at 0.347 and 0.323 ns (swap-top-k). The repair keeps 20% free.
  # Nets longer than 250 um also get a repeater. route-top-m's one net of that length, 339 um from a
  # repeater in the east column to clear_cmd at the west edge, read 249 ps here, and the route of every
  # net took it to 519 ps; its 71 nets of 150 to 200 um stayed within the limit.
  repair_design -slew_margin 20 -max_wire_length 250

  # setup and hold repair
  # Sign-off loads one corner at a time and reads port paths a few ps worse than this session. The setup
  # margin covers that and the change from routing the nets again; hold keeps the margin of the stock steps.
  repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose

  # legalization: only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # changed nets: those of new, resized or moved cells
  set changed [dict create]
  set new_cells 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![dict exists $cells_before $name]} {
      incr new_cells
    } else {
      lassign [dict get $cells_before $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] 1
    }
  }
  # A removed buffer joins its input and output nets without moving a cell, so every net whose pins
  # changed is routed again too.
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  if {$::route_changed_only} {
    global_route -end_incremental
  } else {
    # This closes the incremental session; every guide is drawn again below. On route-top-k's database the
    # incremental route alone ended with congestion (GRT-0116), where the global routing stage had none.
    global_route -end_incremental -allow_congestion
  }

  # detailed routing
  # In a new session the router takes every net that has a guide. With route_changed_only the changed nets
  # lose their wires and keep the guides that global routing gave them, and every other net keeps its wires
  # and loses its guides. Otherwise every signal wire is removed and every net is routed again on its guide.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {!$::route_changed_only || [dict exists $changed [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net destroyParasitics
      incr routed
    } else {
      $net clearGuides
    }
  }
  puts "ECO round $round: $clock_buffers clock buffers, $new_cells new, $resized resized and $moved moved cells,\
    $routed nets to route"
  if {!$::route_changed_only} {
    # global routing of every net with the wires gone, with the global routing stage's settings
    pin_access
    global_route -congestion_iterations 30 -verbose
  }
  detailed_route_layers
  detailed_route -output_drc $reports/5_eco_drc_$round.rpt -verbose 1
  return [dict create balance_buffers $balance_buffers clock_buffers $clock_buffers new $new_cells resized $resized moved $moved nets $routed]
}

# Routing only the changed nets, with every other net's wires kept, gave some 44,600 violations a fifth of
# the way through the router's first pass on route-top-j's database, against 441 for the full route there,
# and that cause has not been found. Every net is therefore routed again, in one round: a second would take
# as long again.
set ::route_changed_only 0
set rounds {}
set round_stats [eco_round 1]
lappend rounds $round_stats
if {$::route_changed_only} {
  extract $build/5_eco.spef
  set middle [timing_report "round 1" $reports/5_eco_round1.rpt]
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [dict get $middle slew_over] > 0} {
    source flow/dpm_top_pre_grt.tcl
    lappend rounds [eco_round 2]
  }
}

# fill and supplies
# DECAPx2b stays out, as in the platform's fill list.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && ![string match DECAPx2b* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

# The database is written ahead of the extraction, which would otherwise be stored in it. It takes its
# own name only once the reports are complete, so that a failed stage leaves no 5_eco.odb behind.
write_db $build/5_eco_routed.odb

extract $build/5_eco.spef
set after [timing_report after $reports/5_eco_after.rpt]

# before and after
set violations 0
set last_drc $reports/5_eco_drc_[llength $rounds].rpt
if {[file exists $last_drc]} {
  set violations [regexp -all -line {^violation type} [exec cat $last_drc]]
}
set summary [open $reports/5_eco.rpt w]
puts $summary [format "%-16s %14s %14s" figure before after]
foreach {key label} {setup "setup (ps)" hold "hold (ps)" tns "TNS (ps)" slew "clock slew (ps)" \
    slew_over "pins over" cells cells} {
  puts $summary [format "%-16s %14s %14s" $label [dict get $before $key] [dict get $after $key]]
}
set round 0
foreach stats $rounds {
  incr round
  puts $summary "round $round: [dict get $stats balance_buffers] balance buffers, [dict get $stats clock_buffers] clock buffers, [dict get $stats new] new,\
    [dict get $stats resized] resized and [dict get $stats moved] moved cells, [dict get $stats nets] nets routed again"
}
puts $summary "$violations router violations after the last round, [expr {([clock seconds] - $started) / 60}] minutes"
close $summary
foreach file {5_eco_before.rpt 5_eco_after.rpt 5_eco.rpt} {
  if {![file exists $reports/$file]} {
    error "$reports/$file is missing"
  }
}
puts [exec cat $reports/5_eco.rpt]

write_sdc -no_timestamp $build/5_eco.sdc
file rename -force $build/5_eco_routed.odb $build/5_eco.odb
