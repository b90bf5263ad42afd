# views
set design dpm_top
set macro_masters {fakeram7_2048x39 fakeram_256x64}
set block_lefs {build/dpm_part/abstract/dpm_part.lef}
set block_libs {
  slow build/dpm_part/abstract/dpm_part_slow.lib
  fast build/dpm_part/abstract/dpm_part_fast.lib
}

# floorplan
# Columns from west to east: distributor, partition strips, map controller channel, two map strips with a
# pin channel between them, and the east column with the FIFO and the record output stage. The outline is
# 3:2 and holds both the columns and the stack of four strips, and any extra width goes to the map
# controller channel.
set view [open [lindex $block_lefs 0]]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $view] -> partition_width partition_height
close $view
set map_width 20.33
set map_height 166.6
set core_margin 2.16
set partition_channel 4.05
set map_channel 11.5
set map_gap 6.0
set east_width 21.6
set stack_height [expr {4 * $partition_height + 3 * $partition_channel}]
# The distributor column holds the distributor's handshake, input and port registers (about 310 um2 once
# placed) and leaves room for the core_clk trunk and the hold buffers at the partitions' inputs. The window
# tables stand above the map strips.
set distributor_width 10.8
# Snapping the partitions' pins onto the top's tracks moves a strip by up to 0.19 um, so the core
# keeps one row free above and below the stack.
set stack_allowance 0.27
set columns_width [expr {2 * $core_margin + $distributor_width + $partition_width + $map_channel \
  + 2 * $map_width + $map_gap + $east_width}]
set die_height [expr {ceil(max($columns_width / 1.5, $stack_height + 2 * $core_margin + 2 * $stack_allowance) / 0.27) * 0.27}]
set die_size [list [expr {1.5 * $die_height}] $die_height]
set min_routing_layer M2
set max_routing_layer M7

# pins
# Samples enter at mid-height of the west edge and records leave from the east column beside the FIFO.
# The register port sits above the map strips, next to the register block.
set pin_sides {
  west {core_clk core_rst_n s_axis_*}
  east {m_axis_*}
  north {reg_*}
  south {scan_*}
}
# The scan ports stand at the west end of the south edge, below the distributor column, where the partitions'
# scan pins face. Spread over the whole edge, a partition's scan output crossed the die (run cts-top-b).
set pin_layers {west M4 east M4 north M5 south M5}
set pin_centered {core_clk}
set pin_spans [dict create \
  west [list [expr {$die_height / 2 - 30}] [expr {$die_height / 2 + 30}]] \
  east [list [expr {$die_height / 2 - 25}] [expr {$die_height / 2 + 25}]] \
  north [list [expr {$core_margin + $distributor_width + $partition_width}] [expr {[lindex $die_size 0] - $core_margin}]] \
  south [list $core_margin [expr {$core_margin + $distributor_width + 4}]]]

# macros
# Partitions, map strips and the FIFO all keep R0, so every SRAM has its pins on the west edge.
set macro_halo 2.0
set macro_row_halo 0.54
set macro_orientation R0

# scan
set scan_exempt {u_core_rst_sync.* u_reg_rst_sync.* u_crossing_rst_sync.*}

# scan chains
# Chains 0 to 15 run through the partitions, bit 4p+j of scan_in and scan_out serving chain j of u_part<p>.
set scan_ports {scan_in scan_out}
set scan_chains {16 core_clk 17 core_clk 18 reg_clk}
set scan_blocks {u_part0 {0 1 2 3} u_part1 {4 5 6 7} u_part2 {8 9 10 11} u_part3 {12 13 14 15}}
set scan_block_clock core_clk
set scan_not_last {u_reg_port.u_ack_sync.meta_q* u_reg_port.u_req_sync.meta_q*}

# power grid
set supply_pin_layer M9

# placement
# Both resets are asynchronous and bounded by set_max_delay alone, and the partitions' scan outputs are
# timed once their chains are stitched.
# The top's cells take a fifth of the free area, so a low density keeps the clusters that form around the
# seeds and along the channels open for routing. At 0.5 the table area reached 86% once the tree and the
# hold buffers were in, and detailed routing did not converge there (runs route-top-a and route-top-c).
set place_density 0.35
set setup_exempt {
  {*missing set_input_delay} {core_rst_n reg_rst_n}
  {unconstrained endpoints} {scan_out*}
}
# The register block writes and reads back the window tables, and global placement pulls them after it to
# the north-east, together with the distributor's handshake and input registers, 330 um from the s_axis_
# pins. These registers, the ones of the distributor that carry top-level names and the commands it takes
# from the register block and the map controller are therefore seeded at mid-height of the distributor
# column, beside the pins. The tables and the coefficient registers are seeded entry by entry above the map
# strips, below the register block.
set column_left $core_margin
set column_right [expr {$core_margin + $distributor_width - $macro_halo}]
set middle [expr {$die_height / 2}]
set map_left [expr {[lindex $die_size 0] - $core_margin - $east_width - 2 * $map_width - $map_gap}]
set map_top [expr {$core_margin + $stack_allowance + $map_height + $macro_row_halo}]
# The register block's window write registers carry the distributor's port names (u_dist.win_*) and go
# with the tables. The table area spans the strips and the east column at a low density, because at 0.4 on
# the strips' width alone the tables, their read multiplexers and the clock gates filled 88% of the area and
# detailed routing did not converge there (run route-top-a). The register block's commands are left to
# placement, since they combine the core reset with the register port's request beside the port.
# The take copy beside the tables (u_dist.table_took_q) is anchored on its own, further below.
set coefficients {u_dist.shadow_q* u_dist.active_q* u_dist.s1_coef_q* u_dist.s2_coef_q* u_dist.table_index* \
  u_dist.table_zero_q* u_dist.table_last_q* u_dist.win_*}
set table_right [expr {[lindex $die_size 0] - $core_margin - 1.0}]
set placement_seeds [list \
  [dict create members {u_dist.* tready_q* swap_pending* frame_error* flush_running* flush_event* clear_start* \
    part_rst_n_q* map_hold*} exclude [concat $coefficients u_dist.table_took_q*] density 0.3 \
    area [list $column_left [expr {$middle - 16}] $column_right [expr {$middle + 16}]]] \
  [dict create members $coefficients exclude {} density 0.18 \
    area [list $map_left $map_top $table_right [expr {$map_top + 67}]]]]
# The core reset synchronizer stands beside core_rst_n and the distributor, which gates s_axis_tready and
# the wake with it. Placed by its fan-out, it went to the map strips, 280 um east. Its pin copy for
# m_axis_tvalid stands at the east edge beside that pin.
# The take copy beside the tables (u_dist.table_took_q) loads the take decision, and its output chooses the
# table index and the beat-0 test that are kept ready for both outcomes of the take; the beat-0 test enables
# the clock gates of the active table, which stand early on the tree. The two paths share one 300 um crossing
# from the pins to the tables. On the global-route estimates of trial runs:
#   - seeded with the tables, where it sorted last into their north-east row, the input path read +13 ps
#     and run clean-b missed setup there by 22.8 ps after routing;
#   - anchored at the west end of the table area, the input path read -6 ps (before the table indices were
#     kept ready);
#   - seeded beside the pins, with the table indices kept ready, the input path read +78 ps and the clock
#     gate enable +1.7 ps.
# It is anchored in the middle channel of the stack, 15% of the way across, where the input path spends about
# 40 ps of its margin and the clock gate enable gains it.
set take_copy_x [expr {$core_margin + $distributor_width + 0.15 * $partition_width}]
set take_copy_y $middle
set placement_anchors [list \
  u_dist.table_took_q* $take_copy_x $take_copy_y \
  u_core_rst_sync.meta_q* 4.0 $middle \
  u_core_rst_sync.sync_q* 4.0 $middle \
  {u_core_rst_sync.pin_q\\\[0\\\]*} 4.0 $middle \
  {u_core_rst_sync.pin_q\\\[1\\\]*} [expr {[lindex $die_size 0] - $core_margin - 3.0}] $middle]
# The early wake of each partition joins the map controller's wake with the distributor's flush and pad
# terms, and placed by the map side's inputs its gate stood at the map controller. The path from the map
# clear through the flush terms to hold_q then crossed the die three times and read -18 ps at global
# routing (trial of commit 1927c35). The gates stand in the distributor column beside the wake flops.
set placement_driver_anchors [list u_dist.early_wake* 6.0 [expr {$middle - 12}]]
# The scan bypass multiplexer behind the synchronizer stays with it. Placed by its fan-out, it went 300 um
# east, and every reset of the distributor's control went there and back (run cts-top-b).
set placement_followers {u_core_rst_sync.sync_q* 2}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
