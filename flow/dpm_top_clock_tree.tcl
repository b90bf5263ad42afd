# procedures of the top's clock balance, shared by the tree stage (dpm_top_clock_balance.tcl) and the ECO
# stage (dpm_top_eco.tcl)

proc ::top_balance_pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc ::top_balance_driver {net} {
  foreach pin [get_pins -of_objects $net -filter "direction==output"] {
    return $pin
  }
  return ""
}

proc ::top_balance_input {inst} {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    return [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  }
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  return $inputs
}

# leaf nets with their mean arrival and the tree cells above them, nearest first
proc ::top_balance_leaves {} {
  set leaves [dict create]
  set sinks [dict create]
  # A partition's clock pin is also one of all_registers' clock pins; it counts once, with its insertion.
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $::top_balance_block_pins} continue
    lappend pins [list $pin 0.0]
  }
  foreach block_pin $::top_balance_block_pins {
    lappend pins [list [get_pins $block_pin] $::top_balance_insertion]
  }
  foreach entry $pins {
    lassign $entry pin offset
    set arrival [::top_balance_pin_arrival $pin]
    if {$arrival eq ""} continue
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] [expr {$arrival + $offset}]
    dict lappend sinks [get_full_name $net] [get_full_name $pin]
  }
  set result [dict create]
  set ::top_balance_sinks $sinks
  dict for {name arrivals} $leaves {
    set path {}
    # A leaf net that also feeds clock gates is delayed at its register pins alone.
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    if {[llength $loads] > [llength [dict get $sinks $name]]} {
      lappend path pins:$name
    }
    set walk [::top_balance_driver [get_nets $name]]
    set root $name
    for {set depth 0} {$walk ne "" && $depth < 64} {incr depth} {
      set inst [get_cells -of_objects $walk]
      set input [::top_balance_input $inst]
      if {$input eq ""} {
        set root ""
        break
      }
      lappend path [get_full_name $inst]
      set root [get_full_name [get_nets -of_objects $input]]
      set walk [::top_balance_driver [get_nets -of_objects $input]]
    }
    if {$root ne $::top_balance_port_net} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set result $name [dict create mean $mean pins [llength $arrivals] path $path]
  }
  return $result
}

proc ::top_balance_report {label leaves} {
  set means {}
  dict for {name leaf} $leaves {
    lappend means [dict get $leaf mean]
  }
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  puts [format "clock balance %s: %d leaf nets, mean arrivals %.1f to %.1f ps" $label [llength $means] \
    $low $high]
  return $high
}

proc ::top_balance_pad {pin cell {prefix top_clock_balance}} {
  global top_balance_count
  # The buffer goes beside the pin, which on a macro or a partition is far from its origin.
  set box [[sta::sta_to_db_pin [lindex $pin 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${prefix}_$top_balance_count -net_name ${prefix}_net
  incr top_balance_count
}

# the partitions' insertion delay, the midpoint of the rising clock tree paths in the slow timing view
# The view's clock tree paths carry no derate, while the arrivals that the balance reads carry the 5% late
# derate of the SDC, so the insertion delay is derated the same way.
proc ::top_balance_view_insertion {view_file} {
  set view [open $view_file]
  set text [read $view]
  close $view
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${type}_clock_tree_path in $view_file"
    }
    dict set tree_path $type $value
  }
  return [expr {([dict get $tree_path min] + [dict get $tree_path max]) / 2 * 1.05}]
}

# the clock port's net and the partitions' clock pins
proc ::top_balance_setup {port} {
  set block [ord::get_db_block]
  set ::top_balance_port_net [[[$block findBTerm $port] getNet] getName]
  set ::top_balance_block_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::top_balance_block_pins [$inst getName]/$port
  }
}
