set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(POWER_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach master {fakeram7_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# both netlists and their parasitics
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dpm_top
read_spef $::env(POWER_TOP_SPEF)
foreach copy $partitions {
  read_spef -path $copy $::env(POWER_PART_SPEF)
}

# port drive and load from the SDC, and no clock
# A defined clock would toggle at its full rate behind closed gates, so the session creates none and every
# pin takes its activity from the simulation.
set stream [open constraints/dpm_top_func.sdc]
set loads 0
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(load|driving_cell) } $line]} {
    eval $line
    incr loads
  }
}
close $stream
if {$loads < 2} {
  error "no set_load or set_driving_cell in constraints/dpm_top_func.sdc"
}
set_cmd_units -time ns

# simulated activity of every net
set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  lassign [split $line] name density duty
  dict set activity $name [list $density $duty]
}
close $stream

# pins grouped by activity
set groups [dict create]
set connected 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr connected
    set net [string map {\\ {}} [get_full_name [$pin net]]]
    if {[dict exists $activity $net]} {
      dict lappend groups [dict get $activity $net] $pin
    } else {
      lappend missing $net
    }
  }
}
set ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports
  }
}
set fast {}
dict for {values pins} $groups {
  lassign $values density duty
  set_power_activity -pins $pins -density $density -duty $duty
  if {$density > 1.0} {
    lappend fast $density $pins
  }
}

# The timer caps a pin's rate at one transition per slew, which a clock with slow edges would reach, so
# every pin toggling faster than once a nanosecond must keep its simulated rate.
set capped {}
foreach {density pins} $fast {
  foreach pin $pins {
    set held [lindex [get_property $pin activity] 0]
    if {abs($held / ($density * 1e9) - 1) > 0.01} {
      lappend capped "[get_full_name $pin] ($held per second for $density per ns)"
    }
  }
}
if {[llength $capped]} {
  error "[llength $capped] pins lose their simulated rate: [lrange $capped 0 2]"
}
puts "ANNOTATED [expr {$connected - [llength $missing]}] $connected $ports [llength [all_inputs]]"
foreach net [lrange [lsort -unique $missing] 0 9] {
  puts "NOT SIMULATED $net"
}

# power by group, standard cells without macros
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set found {}
foreach line [split $report \n] {
  if {[regexp {^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set found $group $watts
  }
}
if {[dict size $found] != 3} {
  error "report_power gave no Total, Macro and Pad rows"
}
set cells [expr {[dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]}]
puts [format "FIGURE cell_power_mw %.6f" [expr {1e3 * $cells}]]
puts [format "FIGURE macro_power_mw %.6f" [expr {1e3 * [dict get $found Macro]}]]
report_power -instances [get_cells $partitions] -digits 6
puts "session complete"
