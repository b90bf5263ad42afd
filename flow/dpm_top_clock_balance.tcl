# measured latency balance of the top's tree
# The top's registers must clock with the partitions' registers, which lie the partition's insertion delay
# behind their clock pins, as the slow timing view gives it. The tree builder's own delay buffers are taken
# out, and each tree cell of core_clk, from the port down, is delayed by buffers ahead of it towards the
# latest leaf: a register's clock pin, or a partition's pin counted with that insertion delay. The top's
# registers then share one chain ahead of their tree instead of the gates and the tree builder's branches
# each carrying their own (route-top-i).

# The procedures are in dpm_top_clock_tree.tcl, which the post-CTS hook has sourced.

set balance_cell $::env(DPM_CLOCK_BALANCE_CELL)
set balance_step $::env(DPM_CLOCK_BALANCE_STEP_PS)
set ::top_balance_count 0
::top_balance_setup $::env(DPM_CLOCK_BALANCE_PORT)
puts "clock balance: [llength $::top_balance_block_pins] partition clock pins at $::top_balance_insertion ps of insertion"

# the tree builder's delay buffers out
set removed 0
foreach inst [get_cells -quiet delaybuf_*] {
  set walk [get_pins -of_objects $inst -filter "direction==input"]
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -of_objects $walk]
    set root [get_full_name $net]
    set driver [::top_balance_driver $net]
    if {$driver eq ""} break
    set walk [::top_balance_input [get_cells -of_objects $driver]]
    if {$walk eq ""} break
  }
  if {$root ne $::top_balance_port_net} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set input_net [[$db_inst findITerm A] getNet]
  set output_net [[$db_inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $db_inst
  foreach iterm $loads {
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}
puts "clock balance: $removed delay buffers of the tree builder removed"

# branch gate size
# The gates of the large branches drive a tree of their own, which the smallest gate slows.
if {[info exists ::env(DPM_CLOCK_BALANCE_GATE_CELL)] && $::env(DPM_CLOCK_BALANCE_GATE_CELL) ne ""} {
  foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    replace_cell $gate $::env(DPM_CLOCK_BALANCE_GATE_CELL)
  }
}
estimate_parasitics -placement
set leaves [::top_balance_leaves]
set before [::top_balance_report "before" $leaves]

# tree cells from the root down
# A cell is delayed by as many buffers as fit below the target for the latest leaf under it, and only where
# no cell above it was delayed in the same pass. The delay of one buffer is taken from the pass before.
set target [::top_balance_report "target" $leaves]
set buffer_delay $balance_step
for {set pass 0} {$pass < $::env(DPM_CLOCK_BALANCE_PASSES)} {incr pass} {
  set latest [dict create]
  set depth [dict create]
  dict for {name leaf} $leaves {
    set path [dict get $leaf path]
    set count [llength $path]
    foreach cell $path {
      incr count -1
      if {![dict exists $latest $cell] || [dict get $leaf mean] > [dict get $latest $cell]} {
        dict set latest $cell [dict get $leaf mean]
      }
      dict set depth $cell $count
    }
  }
  set order {}
  dict for {cell level} $depth {
    lappend order [list $level $cell]
  }
  set padded [dict create]
  set inserted 0
  foreach entry [lsort -integer -index 0 $order] {
    set cell [lindex $entry 1]
    set buffers [expr {min(6, int(round(($target - [dict get $latest $cell]) / $buffer_delay)))}]
    if {$buffers < 1} continue
    set above 0
    dict for {name leaf} $leaves {
      set path [dict get $leaf path]
      set index [lsearch -exact $path $cell]
      if {$index < 0} continue
      foreach upper [lrange $path [expr {$index + 1}] end] {
        if {[dict exists $padded $upper]} {
          set above 1
          break
        }
      }
      break
    }
    if {$above} continue
    if {[string match pins:* $cell]} {
      set pins [get_pins [dict get $::top_balance_sinks [string range $cell 5 end]]]
      ::top_balance_pad $pins $balance_cell
      set buffers 1
    } else {
      set input [::top_balance_input [get_cells $cell]]
      for {set index 0} {$index < $buffers} {incr index} {
        ::top_balance_pad $input $balance_cell
      }
    }
    dict set padded $cell [list $buffers [dict get $latest $cell]]
    incr inserted $buffers
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
  set leaves [::top_balance_leaves]
  set steps {}
  dict for {cell entry} $padded {
    lassign $entry buffers before
    set after -1e9
    dict for {name leaf} $leaves {
      if {[lsearch -exact [dict get $leaf path] $cell] >= 0 && [dict get $leaf mean] > $after} {
        set after [dict get $leaf mean]
      }
    }
    lappend steps [expr {($after - $before) / $buffers}]
  }
  set steps [lsort -real $steps]
  set buffer_delay [expr {max($balance_step, [lindex $steps [expr {[llength $steps] / 2}]])}]
  puts [format "clock balance pass %d: %d buffers at %d cells, %.1f ps a buffer" $pass $inserted [dict size $padded] $buffer_delay]
  ::top_balance_report "pass $pass" $leaves
}
detailed_placement
estimate_parasitics -placement
set leaves [::top_balance_leaves]
set after [::top_balance_report "after" $leaves]
puts "clock balance: $::top_balance_count buffers ($balance_cell) inserted"

# earliest and latest leaf nets
set rows {}
dict for {name leaf} $leaves {
  lappend rows [list [format %.1f [dict get $leaf mean]] $name [dict get $leaf pins]]
}
set rows [lsort -real -index 0 $rows]
foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
  puts "clock balance leaf: $row"
}
