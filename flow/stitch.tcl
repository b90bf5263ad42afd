source $::env(DPM_SETTINGS)
set build $::env(DPM_BUILD)
read_db $build/3_place.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
lassign $scan_ports scan_in_port scan_out_port
set problems {}

proc readable {name} {
  string map {\\ {}} $name
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# driver of a net, as {port bterm} or {pin iterm}
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# driver of a net behind any buffers, and the buffer input nearest to it
proc source_of {net} {
  set nearest {}
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [driver $net] kind from
    if {$kind ne "pin" || ![is_buffer [$from getInst]]} {
      return [list $kind $from $nearest]
    }
    set nearest [[$from getInst] findITerm A]
    set net [$nearest getNet]
    if {$net eq "NULL"} {
      return [list {} {} $nearest]
    }
  }
  return {}
}

# clock port of a clock pin
# The trace passes buffers, inverters and clock gates, and an odd number of inverters makes its own domain.
# Results are kept by net, because a driver search on an unbuffered clock net walks every flop on it.
proc clock_domain {iterm} {
  global clock_nets
  set net [$iterm getNet]
  if {[info exists clock_nets($net)]} {
    return $clock_nets($net)
  }
  set clock_nets($net) [trace_clock $net]
}

proc trace_clock {net} {
  set inverted 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind from
    if {$kind eq "port"} {
      return [expr {$inverted ? "[$from getName] inverted" : [$from getName]}]
    }
    if {$kind ne "pin"} break
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
set domain_of {}
set flops {}
set kept_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [readable [$inst getName]]
  if {[$inst findITerm SI] eq "NULL"} {
    if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} continue
    if {[matches $name $scan_exempt]} {
      lappend kept_out [list $name "no scan twin ($master), listed in scan_exempt"]
    } else {
      lappend problems "$name ($master) is a flop without scan and not in scan_exempt"
    }
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend problems "clock of $name cannot be traced to a port"
    continue
  }
  dict set domain_of $inst $domain
  dict lappend flops $domain $inst
}
foreach entry $kept_out {
  puts "kept out of the chains: [lindex $entry 0], [lindex $entry 1]"
}

set chains_of {}
dict for {chain domain} $scan_chains {
  dict lappend chains_of $domain $chain
}
dict for {domain members} $flops {
  if {![dict exists $chains_of $domain]} {
    lappend problems "no chain for the [llength $members] flops on $domain, for example [readable [[lindex $members 0] getName]]"
  }
}

# chain order by location
# Every domain is cut into one band per chain with equal counts, each band reaching from the edge with the scan
# pins into the core. A band is run as a serpentine over the even number of strips that gives the least wire,
# so every chain starts and ends near its pins.
set die [$block getDieArea]
set pin [[$block findBTerm "$scan_in_port\[[lindex [dict keys $scan_chains] 0]\]"] getBBox]
if {[$pin xMin] == [$die xMin]} {
  set along {0 1}
} elseif {[$pin xMax] == [$die xMax]} {
  set along {0 -1}
} elseif {[$pin yMin] == [$die yMin]} {
  set along {1 1}
} else {
  set along {1 -1}
}
lassign $along axis sign

proc serpentine {band strips} {
  set size [llength $band]
  set sequence {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set run [lsort -integer -index 0 [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]]
    if {$strip % 2} {
      set run [lreverse $run]
    }
    lappend sequence {*}$run
  }
  return $sequence
}

proc wire {sequence} {
  set total 0
  foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
    set total [expr {$total + abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  return $total
}

set order {}
set planned {}
dict for {domain chains} $chains_of {
  set records {}
  if {[dict exists $flops $domain]} {
    foreach inst [dict get $flops $domain] {
      set point [center $inst]
      lappend records [list [expr {$sign * [lindex $point $axis]}] [lindex $point [expr {1 - $axis}]] $inst]
    }
  }
  set records [lsort -integer -index 1 $records]
  set total [llength $records]
  set count [llength $chains]
  set start 0
  set position 0
  foreach chain $chains {
    set size [expr {$total / $count + ($position < $total % $count)}]
    incr position
    set band [lrange $records $start [expr {$start + $size - 1}]]
    incr start $size
    dict set planned $chain $size
    if {$size == 0} {
      lappend problems "chain $chain on $domain has no flops"
      continue
    }
    set best {}
    for {set strips 2} {$strips <= min(80, $size)} {incr strips 2} {
      set candidate [serpentine $band $strips]
      set cost [wire $candidate]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $candidate]
      }
    }
    if {$best eq {}} {
      set best [list 0 $band]
    }
    set sequence [lmap record [lindex $best 1] {lindex $record 2}]

    # keep synchronizer first stages off the chain end
    # The last flop drives the route to the scan_out pin, and that load would slow a first stage's recovery
    # from metastability, so the nearest other flop is moved behind it.
    set end [expr {[llength $sequence] - 1}]
    set index $end
    while {$index >= 0 && [matches [readable [[lindex $sequence $index] getName]] $scan_not_last]} {
      incr index -1
    }
    if {$index < 0} {
      lappend problems "chain $chain holds only synchronizer first stages"
    } elseif {$index < $end} {
      set moved [lindex $sequence $index]
      set sequence [linsert [lreplace $sequence $index $index] end $moved]
    }
    dict set order $chain $sequence
  }
}

# stitch
dict for {chain sequence} $order {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $load]} break
    set net [[$load findITerm Y] getNet]
  }
  foreach inst $sequence {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  # port buffer from the tie cell to the last flop
  set port "$scan_out_port\[$chain\]"
  lassign [source_of [[$block findBTerm $port] getNet]] kind from nearest
  if {$kind ne "pin" || ![regexp {^TIE} [[[$from getInst] getMaster] getName]]} {
    lappend problems "$port is not driven by a tie cell before stitching"
  } elseif {$nearest eq {}} {
    lappend problems "$port sits on the tie net without a port buffer"
  } else {
    $nearest disconnect
    $nearest connect $net
  }
}

# unloaded tie cells
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "$removed tie cells removed"

# chains traced back from scan_out
# The check walks the stitched netlist from each scan_out pin to its scan_in pin, apart from the order above.
set length {}
set first {}
set last {}
set chain_wire {}
set visited {}
dict for {chain domain} $scan_chains {
  set port "$scan_out_port\[$chain\]"
  lassign [source_of [[$block findBTerm $port] getNet]] kind from
  dict set length $chain 0
  if {$kind eq "pin" && [regexp {^TIE} [[[$from getInst] getMaster] getName]]} {
    lappend problems "$port is still tied"
    continue
  }
  set count 0
  set hops 0
  set previous {}
  while {1} {
    if {$kind eq "port" && [$from getName] eq "$scan_in_port\[$chain\]"} break
    if {$kind ne "pin" || [$from getInst] eq "NULL" || [[$from getInst] findITerm SI] eq "NULL"} {
      lappend problems "chain $chain reaches something other than a scan flop or $scan_in_port\[$chain\]"
      break
    }
    set inst [$from getInst]
    set name [readable [$inst getName]]
    if {[dict exists $visited $inst]} {
      lappend problems "$name is reached twice, from chain [dict get $visited $inst] and chain $chain"
      break
    }
    dict set visited $inst $chain
    if {![dict exists $domain_of $inst] || [dict get $domain_of $inst] ne $domain} {
      lappend problems "chain $chain on $domain mixes in $name"
    }
    if {$count == 0} {
      dict set last $chain $name
      if {[matches $name $scan_not_last]} {
        lappend problems "chain $chain ends on the synchronizer first stage $name"
      }
    }
    if {$previous ne {}} {
      lassign [center $inst] x1 y1
      lassign [center $previous] x2 y2
      set hops [expr {$hops + abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    set previous $inst
    incr count
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL"} {
      lappend problems "SI of $name is open"
      break
    }
    dict set first $chain $name
    lassign [source_of [$scan_input getNet]] kind from
  }
  dict set length $chain $count
  dict set chain_wire $chain [expr {$hops / $micron}]
  if {$count != [dict get $planned $chain]} {
    lappend problems "chain $chain has $count flops, [dict get $planned $chain] planned"
  }
}

# balance and coverage
dict for {domain chains} $chains_of {
  set lengths [lsort -integer [lmap chain $chains {dict get $length $chain}]]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    lappend problems "chains $chains on $domain are not balanced: $lengths"
  }
}
set open {}
set lost {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} continue
  if {[$scan_input getNet] eq "NULL"} {
    lappend open [readable [$inst getName]]
  } elseif {[dict exists $domain_of $inst] && ![dict exists $visited $inst]} {
    lappend lost [readable [$inst getName]]
  }
}
if {[llength $open]} {
  lappend problems "[llength $open] SI pins are open, for example [lindex $open 0]"
}
if {[llength $lost]} {
  lappend problems "[llength $lost] flops are stitched but not reached from a scan_out pin, for example [lindex $lost 0]"
}

# chains through blocks
# These run inside a block instance, so the stage checks only their ports and the block's clock.
set through {}
dict for {name chains} $scan_blocks {
  set inst [$block findInst $name]
  set domain [clock_domain [$inst findITerm $scan_block_clock]]
  foreach chain $chains {
    set index [lsearch $chains $chain]
    lassign [source_of [[$inst findITerm "$scan_in_port\[$index\]"] getNet]] kind from
    if {$kind ne "port" || [$from getName] ne "$scan_in_port\[$chain\]"} {
      lappend problems "$name/$scan_in_port\[$index\] is not fed from $scan_in_port\[$chain\]"
    }
    lassign [source_of [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]] kind from
    if {$kind ne "pin" || [$from getInst] ne $inst || [[$from getMTerm] getName] ne "$scan_out_port\[$index\]"} {
      lappend problems "$scan_out_port\[$chain\] is not driven by $name/$scan_out_port\[$index\]"
    }
    dict set through $chain [list $name $domain $index]
  }
}

# port widths
foreach port [list $scan_in_port $scan_out_port] {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      incr width
    }
  }
  set chains [expr {[dict size $scan_chains] + [dict size $through]}]
  if {$width != $chains} {
    lappend problems "$port has $width bits for $chains chains"
  }
}

# chain table
puts [format "%-6s %-10s %7s %9s  %-40s %s" chain domain flops "wire um" "first flop" "last flop"]
foreach chain [lsort -integer [concat [dict keys $scan_chains] [dict keys $through]]] {
  if {[dict exists $through $chain]} {
    lassign [dict get $through $chain] name domain index
    puts [format "%-6s %-10s %7s %9s  %-40s %s" $chain $domain - - "$name/$scan_in_port\[$index\]" \
      "$name/$scan_out_port\[$index\]"]
  } elseif {[dict exists $first $chain]} {
    puts [format "%-6s %-10s %7d %9.0f  %-40s %s" $chain [dict get $scan_chains $chain] [dict get $length $chain] \
      [dict get $chain_wire $chain] [dict get $first $chain] [dict get $last $chain]]
  }
}

if {[llength $problems]} {
  puts [join [lrange $problems 0 49] \n]
  error "[llength $problems] scan chain problems"
}
puts "[dict size $scan_chains] chains stitched, [dict size $through] through blocks, [llength $kept_out] flops kept out"

write_db $build/3_stitch.odb
write_verilog $build/3_stitch.v
