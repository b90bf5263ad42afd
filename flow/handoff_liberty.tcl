source $::env(DPM_SETTINGS)

# One corner per session, because with several loaded the fast view gets the slow clock-to-output.
set corner $::env(DPM_CORNER)
set corners [list $corner]
set sdc $::env(DPM_VIEWS)/work/liberty.sdc
source flow/handoff_timing.tcl

# ports timed against a macro or block
# The macros have a typical view only, so the arcs listed against one keep its TT figures at every corner.
if {$corner eq "typical"} {
  set macros [concat $macro_masters $blocks]
  set report [open $views/work/macro_ports.rpt w]
  foreach port [all_inputs] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set master [get_property [$pin instance] ref_name]
      if {$master in $macros} {
        puts $report "[get_full_name $port] input to $master [get_full_name $pin]"
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set master [get_property [$pin instance] ref_name]
      if {$master in $macros} {
        puts $report "[get_full_name $port] output from $master [get_full_name $pin]"
      }
    }
  }
  close $report
}

# the timing model with its input constraints
set view_lib $views/${design}_$corner.lib
source flow/view_constraints.tcl
