source $::env(DPM_SETTINGS)
source flow/liberty.tcl
set build $::env(DPM_BUILD)
read_db $build/2_5_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros inside the core, on the grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name reaches outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  puts [join $illegal \n]
  error "[llength $illegal] macro placement errors"
}
puts "[llength $macros] macros inside the core, on the grid and apart"

# constraints
# Every object that the SDC names must exist, because a command on an empty list only warns.
utl::teeStringBegin
read_sdc $build/flow.sdc
set messages [utl::teeStringEnd]
set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $messages]
if {$missing} {
  error "$missing objects named in $build/flow.sdc are not in the design"
}

# timing setup
# The chains are stitched after placement, so open SI pins are no endpoints yet.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\[ [ \\] ]} [$inst getName]]/SI" 1
  }
}
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set findings {}
set listed {}
set class ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ ([^.]*)} $line -> class]} {
    dict set findings $class {}
    dict set listed $class 0
    continue
  }
  if {$class eq "" || ![regexp {^\s+(\S.*)$} $line -> object]} continue
  dict incr listed $class
  if {[dict exists $open_scan_inputs $object]} continue
  set exempt 0
  dict for {pattern names} $setup_exempt {
    if {![string match $pattern $class]} continue
    foreach name $names {
      if {[string match $name $object]} {
        set exempt 1
      }
    }
  }
  if {!$exempt} {
    dict lappend findings $class $object
  }
}
set failed 0
dict for {class objects} $findings {
  if {[llength $objects] || [dict get $listed $class] == 0} {
    puts "check_setup: [llength $objects] $class: [lrange $objects 0 9]"
    incr failed
  }
}
if {$failed} {
  error "check_setup found $failed classes of problems"
}
puts "check_setup clean apart from [dict size $open_scan_inputs] open SI pins and the exempt objects"

source $platform/setRC.tcl
set_dont_use $dont_use_cells

# tie cells and port buffers
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports

# seed flops
# Each group of seed flops is set in rows of its area, in the order of the indices in their names, and held
# there during global placement, so that their logic gathers around them. Rows that an earlier group holds
# are skipped. The seeds are released for legalization.
set seeds {}
set taken {}
set micron [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $micron)}]
set row_height [expr {round(0.27 * $micron)}]
foreach group $placement_seeds {
  set members {}
  set matched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach pattern [dict get $group members] {
      if {[string match $pattern $name]} {
        set member 1
        dict set matched $pattern 1
      }
    }
    foreach pattern [dict get $group exclude] {
      if {[string match $pattern $name]} {
        set member 0
      }
    }
    if {$member && [[$inst getMaster] isSequential]} {
      set key ""
      foreach index [regexp -all -inline {\d+} $name] {
        append key [format %06d $index]
      }
      lappend members [list "$key|$name" $inst]
    }
  }
  foreach pattern [dict get $group members] {
    if {![dict exists $matched $pattern]} {
      error "seed pattern $pattern matches no instance"
    }
  }
  lassign [dict get $group area] x1 y1 x2 y2
  set left [expr {[$core xMin] + int(ceil(($x1 * $micron - [$core xMin]) / double($site_width))) * $site_width}]
  set right [expr {round($x2 * $micron)}]
  set y [expr {[$core yMin] + int(ceil(($y1 * $micron - [$core yMin]) / double($row_height)) - 1) * $row_height}]
  set top [expr {round($y2 * $micron)}]
  set step [expr {1.0 / [dict get $group density]}]
  set x $right
  foreach member [lsort -index 0 $members] {
    set inst [lindex $member 1]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set x $left
      incr y $row_height
      while {[dict exists $taken $y]} {
        incr y $row_height
      }
      if {$y + $row_height > $top} {
        error "seed area [dict get $group area] is too small for [llength $members] flops"
      }
      dict set taken $y 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend seeds $inst
    set x [expr {$x + int(ceil($width * $step / $site_width)) * $site_width}]
  }
  puts [format "%d seed flops of %s up to y %.2f um" [llength $members] [dict get $group members] [expr {$y / double($micron)}]]
}

# anchored cells
foreach {pattern x y} $placement_anchors {
  set matched 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $inst setPlacementStatus FIRM
      lappend seeds $inst
      incr matched
    }
  }
  if {!$matched} {
    error "anchor pattern $pattern matches no instance"
  }
}

# anchored drivers
# A gate that synthesis names freely is found by the net it drives.
if {[info exists placement_driver_anchors]} {
  foreach {pattern x y} $placement_driver_anchors {
    set matched 0
    foreach net [$block getNets] {
      if {![string match $pattern [$net getName]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $inst setPlacementStatus FIRM
        lappend seeds $inst
        incr matched
      }
    }
    if {!$matched} {
      error "driver anchor pattern $pattern matches no driven net"
    }
    puts "$matched drivers of $pattern anchored"
  }
}

# followers
# The logic cells that an anchored cell drives, through nets of at most four loads and up to the given depth,
# are held at its location too, and so are the logic cells that drive those through such nets.
if {[info exists placement_followers]} {
  foreach {pattern depth} $placement_followers {
    set front {}
    foreach inst $seeds {
      if {[string match $pattern [$inst getName]]} {
        lappend front $inst
      }
    }
    if {![llength $front]} {
      error "follower pattern $pattern matches no anchored cell"
    }
    set location [[lindex $front 0] getLocation]
    set followed 0
    set followers {}
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach driver $front {
        foreach iterm [$driver getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 5} continue
          foreach load [$net getITerms] {
            set cell [$load getInst]
            set master [$cell getMaster]
            if {[$load isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
            if {[$cell getPlacementStatus] eq "FIRM"} continue
            $cell setLocation {*}$location
            $cell setPlacementStatus FIRM
            lappend seeds $cell
            lappend next $cell
            incr followed
          }
        }
      }
      lappend followers {*}$next
      set front $next
    }
    foreach follower $followers {
      foreach iterm [$follower getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 5} continue
        foreach source [$net getITerms] {
          set cell [$source getInst]
          set master [$cell getMaster]
          if {![$source isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
          if {[$cell getPlacementStatus] eq "FIRM"} continue
          $cell setLocation {*}$location
          $cell setPlacementStatus FIRM
          lappend seeds $cell
          incr followed
        }
      }
    }
    puts "$followed cells follow $pattern"
  }
}

# global placement
global_placement -density $place_density -timing_driven
estimate_parasitics -placement

# release the seeds
foreach inst $seeds {
  $inst setPlacementStatus PLACED
}

# slew, capacitance and fanout
repair_design
detailed_placement

# setup repair on ideal clocks
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every placed instance"
  }
}

write_db $build/3_place.odb
write_verilog $build/3_place.v
estimate_parasitics -placement

# timing reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
