source [file join [file dirname [info script]] pre_cts.tcl]

# partitions off the tree builder's clock net
# The tree builder put the partitions' clock pins on its macro tree and delayed the top's register tree and
# each clock gate's branch by the partitions' insertion delay in chains of its own, 159 buffers in all. The
# chains share no path, so 5% OCV counted on some 500 ps of each: hold repair then took 2,345 buffers,
# several of them on paths that missed setup by 119 ps (route-top-e). The partitions' clock pins are
# therefore taken off the net here and fed after the tree from a trunk of their own, and the top's tree
# gets one shared chain instead (dpm_top_post_cts.tcl).
set ::dpm_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend ::dpm_partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::dpm_partition_clock_pins] != 4} {
  error "expected the clock pins of 4 partitions, found [llength $::dpm_partition_clock_pins]"
}
puts "clock pins of [llength $::dpm_partition_clock_pins] partitions taken off the tree"
