source $::env(DPM_SETTINGS)
set build $::env(DPM_BUILD)
read_db $build/2_3_macros.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the power mesh
# M7 straps cross the whole die and land on the partitions' M6 supply pins. M8 and M9 carry power from the bumps.
# With M7 on 5.4 um detailed routing of the top did not converge (about 120 violations after 15 iterations, 107
# of them on M6, route-top-f), so M7 keeps its 10.8 um pitch. M8 and M9 carry no signals. On route-top-i the
# drop at the worst partition pin split as about a third in the partitions' own M6 pins, 30% in M8, 9 to 18%
# in M9 and under 10% in M7, with the vias and the bump model a few percent; sign-off read 2.55% on VDD. M8 is
# therefore drawn at its 2 um width limit on a 5.6 um pitch, and M9 gets a strap pair halfway between the bump
# straps, so that the bump points stay on their straps.
#
# The sign-off analysis draws each partition's whole current at one node, in the middle of its M6 supply pins
# at the partition's centre line. With the M7 pattern's first pair 1.0 um into the core the nearest VDD strap
# stood 1.3 um from that node and the VSS strap 2.0 um, and the current crowded along the M6 pin between
# them: 1.49% on VDD and 1.55% on VSS (route-top-j). The M7 pattern keeps its pitch and widths, and its
# phase puts a VSS and VDD pair across the partitions' centre line, so that both straps' vias stand 0.34 um
# from the node. The same grid rebuilt on route-top-j's database read 1.15% and 1.06% with sign-off's
# analysis settings, against 1.49% and 1.55% with the old phase.
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.128
set partition_centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dpm_part"} continue
  set box [$inst getBBox]
  lappend partition_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
if {[llength [lsort -unique $partition_centres]] != 1} {
  error "the partitions' centre lines differ: $partition_centres"
}
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
# pdngen's offset places the centre of the pair's first strap (VSS); VDD follows one width and spacing east.
set m7_offset [expr {fmod([lindex $partition_centres 0] - ($m7_width + $m7_spacing) / 2.0 - $core_x, $m7_pitch)}]
puts [format "M7 pattern offset %.3f um, a strap pair across x = %.3f um" $m7_offset [lindex $partition_centres 0]]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.8 -pitch 5.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the via spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, supply pins on M6
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dpm_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories, supply pins on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_row_halo $macro_halo $macro_row_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# supplies reach every placed instance
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "$net does not reach every placed instance"
  }
}

write_db $build/2_4_pdn.odb
