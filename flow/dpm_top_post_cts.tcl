# clock gates and SRAMs onto the register tree
# The tree builder puts every sink that is not a register on the macro tree, and at the top it delays
# the register tree by the partitions' insertion delay. Clock gates and SRAMs left on the macro tree
# are then about 200 ps early against the registers around them, so each one is moved to the nearest
# leaf of its register tree.
if {$::env(DPM_CTS_REGISTER_SINKS) ne ""} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)_regs$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(?:leaf_)?[\d_]+(.+)$} [$inst getName] -> root]} continue
    if {[string match *_regs $root] || ![dict exists $leaves $root]} continue
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set sink [$load getInst]
      set master [[$sink getMaster] getName]
      set wanted 0
      foreach pattern $::env(DPM_CTS_REGISTER_SINKS) {
        if {[string match $pattern $master]} {
          set wanted 1
        }
      }
      if {!$wanted} continue
      lassign [$sink getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $load disconnect
      $load connect [[$best findITerm Y] getNet]
      incr moved
    }
  }

  # buffers left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "$moved clock sinks moved to the register tree, $removed clock buffers removed"
}

# budgets against the built tree
set ::clock_tree_built 1
source $::env(DPM_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup

# setup and hold repair
# Hold repair at the top needs more than the default fifth of the instance count in buffers.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
