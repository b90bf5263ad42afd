read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core, without fill and decap
set areas [dict create cells 0.0 taps 0.0 macros 0.0 added 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  switch -glob -- [$master getType] {
    BLOCK* { dict set areas macros [expr {[dict get $areas macros] + $area}] }
    CORE_WELLTAP { dict set areas taps [expr {[dict get $areas taps] + $area}] }
    CORE_SPACER { }
    CORE* {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      if {[$inst getSourceType] eq "TIMING"} {
        dict set areas added [expr {[dict get $areas added] + $area}]
      }
    }
    default { error "[$inst getName] is a [$master getType] instance" }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "UTILIZATION %s %.1f core %.2f cells %.2f taps %.2f macros %.2f added %.1f" [$block getName] \
  [expr {100 * $used / $core_area}] $core_area [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
  [expr {100 * [dict get $areas added] / $core_area}]]

# channels between a partition and the macro that it faces
# Two macros face each other across a channel where their spans overlap and no other macro stands in
# the space between them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
foreach first $macros {
  lassign $first name master x1 y1 x2 y2
  if {$master ne "dpm_part"} continue
  foreach second $macros {
    lassign $second other other_master u1 v1 u2 v2
    if {$other eq $name || ($other_master eq "dpm_part" && $other < $name)} continue
    set gap ""
    if {min($y2, $v2) > max($y1, $v1)} {
      set space [list [expr {min($x2, $u2)}] [expr {max($y1, $v1)}] [expr {max($x1, $u1)}] [expr {min($y2, $v2)}]]
      set gap [expr {max($u1 - $x2, $x1 - $u2)}]
      set direction east-west
    } elseif {min($x2, $u2) > max($x1, $u1)} {
      set space [list [expr {max($x1, $u1)}] [expr {min($y2, $v2)}] [expr {min($x2, $u2)}] [expr {max($y1, $v1)}]]
      set gap [expr {max($v1 - $y2, $y1 - $v2)}]
      set direction north-south
    }
    if {$gap eq "" || $gap < 0} continue
    lassign $space s1 t1 s2 t2
    set blocked 0
    foreach third $macros {
      lassign $third between third_master w1 z1 w2 z2
      if {$between in [list $name $other]} continue
      if {$w1 < $s2 && $w2 > $s1 && $z1 < $t2 && $z2 > $t1} {
        set blocked 1
      }
    }
    if {$blocked} continue
    incr channels
    puts [format "CHANNEL %s %s %s %.2f" $name $other $direction [expr {$gap / $micron}]]
  }
}
puts "CHANNELS $channels"
