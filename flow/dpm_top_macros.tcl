source $::env(DPM_SETTINGS)
set build $::env(DPM_BUILD)
read_db $build/2_2_pins.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

set stack_height [expr {4 * $partition_height + 3 * $partition_channel}]
set stack_bottom [snap [expr {($core_bottom + $core_top - $stack_height) / 2}] $row_height]

# clutter map strips west of the east column, pins facing west
# The strips are set from the east column, which then keeps the FIFO's halo on the strips' halo, and no
# rows too short for the power grid are left.
set map_left [snap [expr {$core_right - $east_width - 2 * $map_width - $map_gap}] $site_width]
set left $map_left
foreach name [macros_of $block fakeram7_2048x39] {
  place_macro -macro_name $name -location [list $left $stack_bottom] -orientation $macro_orientation
  set left [snap [expr {$left + $map_width + $map_gap}] $site_width]
}

# partition strips, u_part0 at the north end
# The strips stand one map controller channel west of the map strips, so any extra width widens the
# distributor column and the channel stays within its limit.
set partitions [macros_of $block dpm_part]
set partition_left [snap [expr {$map_left - $map_channel - $partition_width}] $site_width]
foreach name $partitions {
  regexp {u_part(\d)} $name -> index
  set y [expr {$stack_bottom + (3 - $index) * ($partition_height + $partition_channel)}]
  place_macro -macro_name $name -location [list $partition_left $y] -orientation $macro_orientation
}

# FIFO in the east column at mid-height, beside the m_axis_ pins
foreach name [macros_of $block fakeram_256x64] {
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  set x [snap [expr {$core_right - $width - 1.0}] $site_width]
  # Left to the track snap, the FIFO is off the row grid, so its halo edge does not fall on a supply rail that
  # the grid then cannot reach.
  set y [expr {($core_bottom + $core_top - $height) / 2}]
  place_macro -macro_name $name -location [list $x $y] -orientation $macro_orientation
}

# keep-out over each macro and its halo
# The vertical halo is one row pair only, so the channels between partitions keep rows for clock and repeater buffers.
set halo_x [expr {round($macro_halo * $micron)}]
set halo_y [expr {round($macro_row_halo * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_row_halo

# channels between partitions
# Global placement keeps logic out of the channels, and the legalizer still puts clock and repair buffers
# there, because it ignores soft blockages.
set strips {}
foreach name $partitions {
  lappend strips [[$block findInst $name] getBBox]
}
set strips [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $strips]
foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
  create_blockage -soft -region [list [expr {[$lower xMin] / double($micron)}] [expr {[$lower yMax] / double($micron)}] \
    [expr {[$lower xMax] / double($micron)}] [expr {[$upper yMin] / double($micron)}]]
}

write_db $build/2_3_macros.odb
