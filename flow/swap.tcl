# Threshold-voltage swaps on the routed database
# The last repair of a level. The ASAP7 cells of one function and drive come in three threshold-voltage
# flavours (R, L and SL) with the same footprint and the same pins, so a swap changes neither the placement
# nor the wiring, only the cell's implant layers in the GDS. The stage reads the database and the extracted
# parasitics of the stage before it, and then, each swap being kept only where the whole design's timing
# allows it:
# - hold: a cell on the data path of an endpoint below the hold margin goes to a slower flavour;
# - slew: the driver of a pin over its slew limit goes to a faster flavour;
# - setup: a cell on the data path of an endpoint below the setup margin goes to a faster flavour.
# It routes nothing, so it can repair what the ECO's routing moved.
source $::env(DPM_SETTINGS)
source flow/liberty.tcl
set build $::env(DPM_BUILD)
set source $::env(DPM_SWAP_SOURCE)
set reports $build/reports
file mkdir $reports
read_db $build/$source.odb
set block [ord::get_db_block]
set started [clock seconds]
read_spef -corner slow $build/$source.spef
read_spef -corner fast $build/$source.spef
set ::clock_tree_built 1
source $build/flow.sdc
set_propagated_clock [all_clocks]

# margins, in the SDC's unit (ps)
# Sign-off reads these paths within 0.1 ps of this session (route-top-k: -5.51 ps here, -5.5 ps there).
# Hold keeps a margin of 3 ps, setup one of 3 ps where a swap would take it lower.
set hold_margin 3.0
set setup_floor 3.0
set max_rounds 8

# flavour of a cell: the base name and the suffix
proc flavour {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base suffix]} {
    return [list $base $suffix]
  }
  return {}
}
set slower {SL L L R R R}
set faster {R L L SL SL SL}

proc lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# worst slack in ps (the timer's own figure is in seconds)
proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# pins over their slew limit, worst first, from the timer's own check
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $slack $pin]
    }
  }
  return [lsort -real -index 0 [lsort -unique $found]]
}
# the data path cells of a path end, from the launch register on: the clock tree ahead of it stays as built
# The timer lists a path's pins from its endpoint back to the clock source, so the data path runs from the
# endpoint to the first clock pin (of a register, a gate or a macro). Read the other way round, the list
# took the launch clock's tree buffers too, and route-top-l's run swapped three of them.
proc path_cells {path_end} {
  set pins [[$path_end path] pins]
  set last [expr {[llength $pins] - 1}]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin is_clock]} {
      set last $index
      break
    }
  }
  set cells {}
  foreach pin [lreverse [lrange $pins 0 $last]] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# slack of an endpoint by name: a register or macro pin, or a top-level port such as scan_out[3], which
# get_pins does not find (rel1's top stopped here with STA-2200 on a hold endpoint at scan_out[3])
proc end_slack {name side} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "endpoint $name is neither a pin nor a port"
  }
  return [get_property $object slack_$side]
}

# endpoints below a margin, each with its worst path's data path cells, as names: the timer's path objects
# do not outlive a swap
proc targets {side margin} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend found [list [get_full_name [[$path_end path] pin]] [path_cells $path_end]]
  }
  return $found
}

set swaps {}
proc try_swap {inst_name direction accept} {
  global slower faster swaps
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  set parts [flavour $master]
  if {$parts eq ""} {
    return 0
  }
  lassign $parts base suffix
  set order [expr {$direction eq "slower" ? $slower : $faster}]
  set next [dict get $order $suffix]
  if {$next eq $suffix} {
    return 0
  }
  set target [lib_cell $base$next]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst $target
  if {[uplevel 1 [list expr $accept]]} {
    lappend swaps [list $inst_name $master $base$next $direction]
    return 1
  }
  replace_cell $inst [lib_cell $master]
  return 0
}

proc summary {stage} {
  set slews [slew_violators]
  set result [dict create setup [format %.2f [worst max]] hold [format %.2f [worst min]] \
    tns [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] slew_pins [llength $slews] \
    slew_worst [expr {[llength $slews] ? [lindex $slews 0 1] : "-"}]]
  puts "$stage: setup [dict get $result setup] ps, hold [dict get $result hold] ps, TNS [dict get $result tns] ps,\
    [dict get $result slew_pins] pins over their slew limit"
  return $result
}

set before [summary before]
set setup_start [worst max]
set setup_bound [expr {min($setup_start, $setup_floor)}]

for {set round 1} {$round <= $max_rounds} {incr round} {
  set changed 0

  # hold: each endpoint below the margin, its data path cells slower, launch register first
  foreach target [targets min $hold_margin] {
    lassign $target end_name cells
    foreach inst_name $cells {
      set slack [end_slack $end_name min]
      if {$slack >= $hold_margin} break
      set hold_bound [expr {min($slack, [worst min])}]
      set slew_count [llength [slew_violators]]
      while {[try_swap $inst_name slower {
          [end_slack $end_name min] > $slack
          && [worst min] >= $hold_bound - 0.01
          && [worst max] >= $setup_bound
          && [llength [slew_violators]] <= $slew_count}]} {
        incr changed
        set slack [end_slack $end_name min]
        if {$slack >= $hold_margin} break
      }
    }
  }

  # slew: the driver of each pin over its limit faster
  foreach entry [slew_violators] {
    set pin_name [lindex $entry 1]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} continue
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    set hold_bound [expr {min([worst min], $hold_margin)}]
    set count [llength [slew_violators]]
    set pin_slew [get_property $pin slew_max]
    while {[try_swap $inst_name faster {
        [llength [slew_violators]] <= $count
        && [get_property [get_pins $pin_name] slew_max] < $pin_slew
        && [worst min] >= $hold_bound - 0.01
        && [worst max] >= $setup_bound}]} {
      incr changed
      set count [llength [slew_violators]]
      set pin_slew [get_property $pin slew_max]
    }
  }

  # setup: each endpoint below the floor, its data path cells faster
  foreach target [targets max $setup_floor] {
    lassign $target end_name cells
    foreach inst_name $cells {
      set slack [end_slack $end_name max]
      if {$slack >= $setup_floor} break
      set hold_bound [expr {min([worst min], $hold_margin)}]
      set slew_count [llength [slew_violators]]
      while {[try_swap $inst_name faster {
          [end_slack $end_name max] > $slack
          && [worst min] >= $hold_bound - 0.01
          && [llength [slew_violators]] <= $slew_count}]} {
        incr changed
        set slack [end_slack $end_name max]
        if {$slack >= $setup_floor} break
      }
    }
  }
  puts "swap round $round: $changed swaps"
  if {$changed == 0} break
}

# hold, last: balance buffers on the launch clock's path
# Where a hold endpoint stays below the margin once its data path cells are at their slowest flavour, a
# balance buffer of the clock tree that lies on the launch clock's path alone goes to a slower flavour,
# which delays only the registers below it. Each swap is kept only if the endpoint gains, the design's worst
# hold does not fall, and its worst setup and the clock-pin slews do not get worse. In rel3 the scan link
# from u_moment.sum_hh_q[32] (an R flop through an R hold buffer) to u_dist.s2_coef_q[12]/SI stayed at
# -0.64 ps at FF after the data path swaps; one balance buffer above the launch register's leaf, L to R,
# gave +1.54 ps with the worst setup unchanged.
proc launch_balance_cells {path_end} {
  set pins [[$path_end path] pins]
  set first -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin is_clock]} {
      set first $index
      break
    }
  }
  set cells {}
  if {$first < 0} {
    return $cells
  }
  foreach pin [lrange $pins [expr {$first + 1}] end] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[string match *clock_balance_* $name] && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}
proc clock_slew_worst {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set clock_swaps 0
set clock_targets {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend clock_targets [list [get_full_name [[$path_end path] pin]] [launch_balance_cells $path_end]]
}
foreach target $clock_targets {
  lassign $target end_name cells
  foreach inst_name $cells {
    set slack [end_slack $end_name min]
    if {$slack >= $hold_margin} break
    set hold_bound [expr {min($slack, [worst min])}]
    set setup_now [expr {min([worst max], $setup_floor)}]
    set clock_slew [clock_slew_worst]
    set slew_count [llength [slew_violators]]
    while {[try_swap $inst_name slower {
        [end_slack $end_name min] > $slack
        && [worst min] >= $hold_bound - 0.01
        && [worst max] >= $setup_now - 0.01
        && [clock_slew_worst] <= $clock_slew
        && [llength [slew_violators]] <= $slew_count}]} {
      incr clock_swaps
      set slack [end_slack $end_name min]
      if {$slack >= $hold_margin} break
    }
  }
}
puts "launch clock balance buffers: $clock_swaps swaps to a slower flavour"

set after [summary after]

# Every swap keeps the footprint, so nothing needs to be placed or routed again.
set db [ord::get_db]
foreach swap $swaps {
  lassign $swap inst_name from to
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  if {$old eq "NULL" || $new eq "NULL"} {
    error "no layout for $from or $to"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$from and $to differ in size"
  }
}
set by_reason [dict create slower 0 faster 0]
foreach swap $swaps {
  dict incr by_reason [lindex $swap 3]
}
set summary [open $reports/5_swap.rpt w]
puts $summary [format "%-22s %14s %14s" figure before after]
foreach {key label} {setup "setup (ps)" hold "hold (ps)" tns "TNS (ps)" slew_pins "slew pins over" slew_worst "worst slew slack"} {
  puts $summary [format "%-22s %14s %14s" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary "[llength $swaps] swaps: [dict get $by_reason slower] to a slower flavour ($clock_swaps of them balance buffers on a launch clock's path), [dict get $by_reason faster] to a faster one,\
  [expr {([clock seconds] - $started) / 60}] minutes"
foreach swap $swaps {
  puts $summary [format "  %-48s %-24s -> %s" {*}[lrange $swap 0 2]]
}
close $summary
report_checks -path_delay min -group_path_count 10 -format end >> $reports/5_swap.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/5_swap.rpt
report_check_types -max_slew -violators >> $reports/5_swap.rpt
puts [exec cat $reports/5_swap.rpt]

write_sdc -no_timestamp $build/5_swap.sdc
write_db $build/5_swap_swapped.odb
file rename -force $build/5_swap_swapped.odb $build/5_swap.odb
