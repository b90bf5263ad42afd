=====================================
make signoff from a clean checkout
=====================================

clean-a
-------

``make signoff`` ran once in a fresh clone of commit 0479465 (the flow of
route-part-d and route-top-e) with an empty ``build/``, on eight threads, with
other flows running on the machine. It rebuilt both levels from the RTL to
GDS, ran the whole ``signoff run`` on each, the scan shift simulation and the
own checks, and took 4 hours 15 minutes (10:59 to 15:14). The make target ends with a failure,
because the own checks fail; the sign-off command's verdicts are its own.

Partition::

   SIGNOFF OPEN dpm_part (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail port_skew/func/SS/core_clk: 0.054956 ns (at most 0.04545), cfg_noise_thr_q[3]$_DFF_P_/CLK at 0.4851, mean 0.4302; 8 of 511 port registers over

Top::

   SIGNOFF OPEN dpm_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.14016 ns (at least 0), u_map.cell_q[0]$_DFFE_PP_/QN to u_map.update_sum_q[29]$_DFF_P_/D; 247 of 10090 endpoints miss, by 14.64 ns in all
   fail output_setup/func/SS: -0.006173 ns (at least 0), u_dist.shadow_q[1][5]$_DFF_P_/QN to scan_out[16]; 1 of 119 endpoints miss
   fail hold/func/FF: -0.015615 ns (at least 0), u_map.updated_q[23]$_DFF_P_/QN to u_moment.log_power_q[7]$_DFFE_PP_/SI; 2 of 10034 endpoints miss
   fail port_skew/func/SS/core_clk: 0.074614 ns (at most 0.04545), smp_wake[3]$_DFF_P_/CLK at 0.7524, mean 0.8271; 4 of 180 port registers over
   fail slew/func/TT: 100.74 ps (at most 60), smp_wake[3]$_DFF_P_/CLK; 34 of 4651 pins over
   fail slew/func/SS: 22 pins over; worst u_dist.s2_flush_q$_SDFF_PN0_/D 0.5958 ns (at most 0.32)
   fail drop/VSS: 2.4714 % (at most 1.4), 17.3 mV at u_part1 (145.53, 147.465)
   fail dpm_part: build/signoff/dpm_part/report.json says OPEN
   run runs/signoff.csv has no row for dpm_top: run once with --record, and commit it

DRC (1,662 s, no marker beyond a stock block's), LVS, gate-level simulation,
equivalence, structure, crossings, routing, power and the SDC checks pass at
the top. The IR figure of that commit feeds each rail over the whole of its
M9 straps; the bump feed points came after it.

Scan shift and own checks::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   func_SS   setup WNS    -223.8 ps TNS    -15268.8 ps   hold WNS       4.0 ps TNS         0.0 ps
   func_FF   setup WNS     -16.0 ps TNS       -20.4 ps   hold WNS     -15.6 ps TNS       -15.9 ps
   shift_SS  setup WNS      77.6 ps TNS         0.0 ps   hold WNS       4.0 ps TNS         0.0 ps
   shift_FF  setup WNS     462.1 ps TNS         0.0 ps   hold WNS     -15.6 ps TNS       -15.9 ps
   flat_timing: FAIL worst setup -223.8 ps (func_SS), worst hold -15.6 ps (func_FF)
   SS u_part0 registers 7970 min 803.6 max 917.8 mean 868.8 skew 114.2
   SS u_part3 registers 7970 min 839.6 max 953.7 mean 904.7 skew 114.2
   core_skew: FAIL skew 155.2 ps at SS, latency 798.6 to 953.7 ps, mean 883.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 58.0% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.0%, dpm_top 4.8%, chip 6.7% (limit 32%)

The four partitions' registers clock at means 36 ps apart (868.8 to 904.7 ps
at SS), because the tree builder hung their pins on different branches of its
macro tree; the trunk of the current flow feeds them within 1 ps of each
other (route-top-f). Idle power and the withdrawn-shape check pass::

   idle_power: PASS idle 11.654 mW of sustained 84.089 mW at SS, 13.9% (TT 10.4%, limit 15%)
   PASS fakeram7_64x256 is absent from the platform copy and from 98 built files

Against the working tree's runs of the same commit, the clean rebuild is not
identical: the synthesized partition netlist is the same file, but its placed
database differs, and the partition ended at setup +12.2 ps, hold +6.5 ps and
port register skew 55.0 ps on 8 registers, where route-part-d had +11.4 ps,
+1.8 ps and 56.0 ps. The cause was not traced. The working tree keeps a
stage whose recorded inputs match, so one of its databases may come from an
earlier state of a file that the stamps do not list; only a clean run shows
what the committed files give. The top of clean-a routed to 0 violations in
77 minutes, and its setup miss is -140.2 ps against route-top-e's -119.5 ps.
