# Timing model of a level with its input constraints
# Sourced by the partition's abstract (flow/abstract.tcl) and by the hand-off views (flow/handoff_liberty.tcl),
# each in a session with one corner loaded and an SDC without the port driving cell. It expects design,
# corner and view_lib, and writes view_lib.

# Input constraints with their derates and input transitions
# write_timing_model gives each input one scalar setup and hold constraint, taken with the SDC's timing
# derates left out (a view written with and without them is the same file, route-part-h) and with an ideal
# edge at the input, since the view SDC has no driving cell. The top derates a partition's arcs as cell
# delays, so the clock-to-output arcs carry the derate there as in flat timing, but an input's constraints
# stand for the partition's own data path less its own clock path, whose 5% late and early derates were lost;
# and the top drove some of its inputs over long wires with edges of up to 579 ps, which the scalar left out.
# On route-part-h and route-top-k the top met a path into u_part3's cfg_smooth inputs with 83 ps to spare
# that flat timing missed by 18 ps. Each input's slack is therefore read here at a set of input transitions
# with the derates, and once at an ideal edge without them, as the model is written. The difference goes
# into each constraint, which becomes a table over the input's transition, and each input gets the kit's
# transition limit, so that the top keeps its edges within the table.
set transitions {5 20 40 80 160 320}
set transition_limit 320
proc input_slacks {} {
  set result [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set result [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $result
}
set derated [dict create]
foreach transition $transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  dict set derated $transition [input_slacks]
}
set_input_transition 0 [all_inputs -no_clocks]
unset_timing_derate
set plain [input_slacks]

# Early clock-to-output in the fast view
# The model keeps one table for each output arc, taken from the latest path. Without derates, route-part-h's
# res_sum_hh[2] leaves at 315.3 ps on its latest path and 302.0 ps on its earliest one at FF (the register's
# clock 243.1 against 232.0 ps), and flat timing missed by 1.9 ps the hold path from it that the top met
# by 22.3 ps. Hold binds at the fast corner and setup at the slow one (the top's setup slack at FF is
# over 100 ps), so the fast view's output arcs are moved to the earliest path, by the difference at the
# session's output load; the slow and typical views keep the latest.
set early_outputs [expr {$corner eq "fast"}]
proc output_arrival {port side edge} {
  set ends [sta::find_timing_paths -path_delay $side -${edge}_to $port]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[[lindex $ends 0] path] arrival] * 1e12}]
}
set output_offsets [dict create]
if {$early_outputs} {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set latest [output_arrival $port max $edge]
      set earliest [output_arrival $port min $edge]
      if {$latest eq "" || $earliest eq ""} continue
      if {$earliest > $latest + 0.001} {
        error "[get_full_name $port] $edge: the earliest arrival $earliest ps lies after the latest $latest ps"
      }
      dict set output_offsets [get_full_name $port] $edge [expr {$earliest - $latest}]
    }
  }
}

write_timing_model -library_name ${design}_$corner $view_lib

# The constraint's change at each transition, for an input and a check at one edge. A slack of an input
# without a timed path is INF, or not a number, and such an input has no constraint in the model.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}
set largest -1e9
set smallest 1e9
proc offsets {port property} {
  global plain derated transitions largest smallest corner
  set value [dict get $plain $port $property]
  if {![finite $value]} {
    error "$port $property: no slack without derates in the $corner view's session"
  }
  set row {}
  foreach transition $transitions {
    set other [dict get $derated $transition $port $property]
    if {![finite $other]} {
      error "$port $property: no slack at a $transition ps transition in the $corner view's session"
    }
    set offset [expr {$value - $other}]
    lappend row $offset
    set largest [expr {max($largest, $offset)}]
    set smallest [expr {min($smallest, $offset)}]
  }
  return $row
}

# The view: a table template, each input's transition limit and its constraint tables.
set stream [open $view_lib]
set lines [split [read $stream] "\n"]
close $stream
set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
set pin ""
set check ""
set edge ""
set tables 0
set patched 0
set limited 0
set arc ""
set table ""
set output_tables 0
set output_patched 0
set output_largest 0.0
set output {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend output "  lu_table_template(input_transition) \{"
    lappend output "    variable_1 : constrained_pin_transition;"
    lappend output "    index_1(\"$index\");"
    lappend output "  \}"
  }
  if {[regexp {^\s*timing_type : rising_edge;} $line]} {
    set arc output
  } elseif {[regexp {^\s*timing_type :} $line]} {
    set arc ""
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    if {$early_outputs && $arc eq "output" && $table in {cell_rise cell_fall}} {
      incr output_tables
    }
  }
  if {$early_outputs && $arc eq "output" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([-0-9.eE, ]+)("\);.*)$} $line -> head values tail]} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    if {![dict exists $output_offsets $pin $edge]} {
      error "no early arrival for $pin $edge in the $corner view's session"
    }
    set offset [dict get $output_offsets $pin $edge]
    set output_largest [expr {min($output_largest, $offset)}]
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]$tail"
    set table ""
    incr output_patched
    lappend output $line
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
    set arc ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set check ""
    set arc ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $plain $pin]} {
    lappend output $line
    lappend output "${indent}max_transition : $transition_limit;"
    incr limited
    continue
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> type]} {
    set check [dict get {setup max hold min} $type]
  } elseif {[regexp {^\s*timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent transition rest]} {
    set edge $transition
    set line "${indent}${edge}_constraint(input_transition)$rest"
    incr tables
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
    if {![dict exists $plain $pin]} {
      error "no slacks for $pin in the $corner view's session"
    }
    set values [lmap offset [offsets $pin slack_${check}_$edge] {format %.5f [expr {$value + $offset}]}]
    set line "$head[join $values {, }]$tail"
    incr patched
  } elseif {$check ne "" && [regexp {values\(|constraint\(} $line]} {
    error "unread constraint table at $pin in the $corner view: $line"
  }
  lappend output $line
}
# Every constraint table that the model has (a rise and a fall one for most checks) is rewritten.
if {$tables == 0 || $patched != $tables} {
  error "wrote $patched of $tables constraint tables in the $corner view"
}
if {$early_outputs && ($output_tables == 0 || $output_patched != $output_tables)} {
  error "moved $output_patched of $output_tables clock-to-output tables in the $corner view"
}
set stream [open $view_lib w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts [format "input constraints: %d tables in the %s view over %s ps, offsets %.1f to %.1f ps; %d inputs limited to %d ps" \
  $patched $corner $transitions $smallest $largest $limited $transition_limit]
if {$early_outputs} {
  puts [format "clock-to-output: %d tables of the %s view moved to the earliest path, by up to %.1f ps" \
    $output_patched $corner [expr {-$output_largest}]]
}

