source $::env(DPM_SETTINGS)
source flow/liberty.tcl
set build $::env(DPM_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_route.odb
set block [ord::get_db_block]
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

# The limit is sign-off's clock-pin slew at the typical corner, here held at the slow one.
set clock_slew_limit 60
set before [timing_report before $reports/5_eco_before.rpt]

remove_fillers
set_dont_use $dont_use_cells
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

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
global_route -start_incremental

# slow clock pins
# Over-limit register clock pins within 20 um of each other on one net are grouped. Each group gets a copy
# of the tree buffer that drives its net, fed from that buffer's own input and placed at the group's
# centroid, so that its registers keep the number of stages of the rest of the tree. A buffer after the
# driver instead delayed them 56 ps past the mean at the port registers (route-part-d). A net that no
# buffer drives gets a buffer after its driver, as before.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set slow_pins {}
foreach entry [clock_pin_slews] {
  lassign $entry slew name pin
  if {$slew <= $clock_slew_limit} break
  dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_buffer BUFx8_ASAP7_75t_L
set clock_buffers 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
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
      # The copy is made as a buffer after the driver, through the resizer so that its new net gets
      # parasitics, and its input is then moved to the driver's own input.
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

# slew, capacitance and fanout
# The top's routed database kept 37 data pins over the slew limit on long nets (route-top-e).
repair_design

# setup and hold repair
# Sign-off loads one corner at a time, so the SDC can take another register as the mean clock arrival
# there, and it read the port paths of the routed database 5 ps worse than this session. The setup margin
# covers that and the change from routing every net again. Hold keeps the margin of the stock steps.
repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose

# legalization
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# detailed routing
# In a new session the router takes every net that has a guide, and routes it again over its old wires.
# Left in place, the old wires gave 924,000 violations in the first iteration and a crash. Every signal
# wire is therefore removed with its extracted RC, and all nets are routed again on their guides, which
# global routing kept for the unchanged nets and redrew for the changed ones.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net destroyParasitics
}
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1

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
if {[file exists $reports/5_eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $reports/5_eco_drc.rpt]]
}
set summary [open $reports/5_eco.rpt w]
puts $summary [format "%-16s %14s %14s" figure before after]
foreach {key label} {setup "setup (ps)" hold "hold (ps)" tns "TNS (ps)" slew "clock slew (ps)" \
    slew_over "pins over" cells cells} {
  puts $summary [format "%-16s %14s %14s" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary "\n$clock_buffers clock buffers, $violations router violations,\
  [expr {([clock seconds] - $started) / 60}] minutes"
close $summary
foreach file {5_eco_before.rpt 5_eco_after.rpt 5_eco.rpt} {
  if {![file exists $reports/$file]} {
    error "$reports/$file is missing"
  }
}
puts [exec cat $reports/5_eco.rpt]

write_sdc -no_timestamp $build/5_eco.sdc
file rename -force $build/5_eco_routed.odb $build/5_eco.odb
