================================
Clock trees, routing and GDS
================================

Both levels go from the placed and stitched database through the stock
clock tree, global route, detailed route, fill, final report and GDS steps,
with both corners loaded and the SDC read again once the tree is built.
From eco-part-a on, the own ECO stage runs between detailed route and the
final report.
The partition's views for the top (LEF, and Liberty at each corner in a
session of its own) are written from its routed database and SPEF. All
figures below are the sign-off command's unless a flow log is named.

Partition
=========

route-part-a
------------

The first routed partition (working copy, RTL of 48d7a0d) was signed off
with everything but three classes passing: setup +11.5 ps at SS, IR drop
0.41% (limit 0.6%), no DRC marker, no router violation, 18.5 mW on the
workload. The sign-off lines that failed::

   fail slew/func/SS: 26 pins over; worst _78883_/SE 1.108 ns (at most 0.32)
   fail hold/func/FF: -0.014356 ns (at least 0), smp_good to smp_good_q$_DFF_P_/D
   fail slew/func/TT: 159.15 ps (at most 60), cfg_clutter_gain_q[1]$_DFF_P_/CLK; 24 of 7968 pins over

The 26 pins were the clock gates' SE inputs on the scan_mode port. The flow
SDC held scan_mode by case analysis, so no step buffered its net. The hold
misses were the two smp_good inputs, whose budget follows the mean clock
arrival, which extraction moved by some 25 ps. The clock pins were behind
an ICGx1 that the dont-use list kept from being sized.

The flow SDC now leaves scan_mode free (the top gives it four cycles), the
stock steps may size clock gates, and input hold is repaired against a
minimum delay 30 ps earlier than the budget.

route-part-b
------------

The clean-checkout run (``make signoff`` from commit ddec10c, partition
part). The flow's own logs give 4,686 hold buffers after the tree and 556
more after global routing, nearly all on SI pins, no global-route overflow
(12.6% of the routing resource used) and 28.6 minutes of detailed routing
on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-part-a
     - route-part-b
   * - Setup, func, SS
     - +11.5 ps
     - -9.3 ps (3 endpoints, TNS -16.7 ps)
   * - Hold, func, FF
     - -14.4 ps (2 endpoints)
     - +1.9 ps
   * - Pins over the slew limit
     - 26 (scan_mode)
     - none
   * - Clock-pin slew at TT
     - 159 ps (24 pins)
     - 180 ps (24 pins)
   * - Clock skew, latency
     - 79 ps, 409 ps
     - 63 ps, 438 ps
   * - IR drop
     - 0.41%
     - 0.45%
   * - Power (workload)
     - 18.5 mW
     - 18.6 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Placed cells, utilization
     - 53,036, 59.3%
     - 53,213, 59.4%

The remaining misses::

   fail setup/func/SS: -0.00934 ns (at least 0), core_rst_n to u_mask_sum.macro_valid_q$_SDFF_PN0_/D; 3 of 16109 endpoints miss
   fail slew/func/TT: 180.4 ps (at most 60), cfg_smooth_q[1]$_DFF_P_/CLK; 24 of 7968 pins over

The reset port on the west edge reaches the mask-and-sum control at the
east end, 265 um away, within its 60% share of the period. The 24 clock
pins are 23 ``cfg_`` registers and ``wake_delay_q`` at the east end, which the
tree builder hung on two nets of the ungated register tree about 80 um from
their drivers. Both misses are fixed on the routed database by the ECO stage
(run eco-part-a, see `ECO on the routed partition <eco_part.rst>`_).

route-part-c and route-part-d
-----------------------------

Both rebuild the partition from synthesis. The flush assertion's reset guard
changed the synthesized mapping by 23 um2 (7,045.9 to 7,022.3 um2, the same
logic, which the equivalence check compares), and route-part-c, which derived
its outline from that area, came out 264.33 um long. It was routed (12,743
violations in the first iteration, 0 in the seventh) and then set aside,
because its outline would have moved the top's floorplan. From route-part-d
on, the frozen 265.14 by 54.81 um outline is given to the flow.

Both runs regroup the scan chains by clock leaf after the tree. In
route-part-b the 3,457 chain links between two leaf nets of the tree carried
3,420 hold buffers and the 4,507 links inside a leaf 62. In route-part-d
regrouping left 577 of 3,535 such links, and the hold repair inserted 1,494
buffers after the tree and 132 after global routing, against 4,686 and 556 in
route-part-b. A chain now starts at the register with the earliest clock in
the tenth of the chain nearest ``scan_in`` (279 to 286 ps at SS, against 283
to 315 ps for the stitched first registers).

route-part-d went through the ECO stage (33 minutes, two other runs on the
machine)::

   figure                   before          after
   setup (ps)                12.25          12.53
   hold (ps)                 -5.06           1.82
   clock slew (ps)           146.7           46.5
   pins over                    23              0
   2 clock buffers, 0 router violations, 33 minutes

and the whole sign-off run, recorded in ``runs/signoff.csv``, passed every
check but one::

   fail port_skew/func/SS/core_clk: 0.055966 ns (at most 0.04545), cfg_noise_thr_q[3]$_DFF_P_/CLK at 0.4856, mean 0.4296; 8 of 511 port registers over

The two clock buffers of the ECO stage sit at the end of the 80 um wires
that the tree builder ran from an upper node of the register tree to the
``cfg_`` registers at the east end, so those registers clock 56 ps after the
mean arrival at SS (32 ps in eco-part-a, on the other tree). A copy of the
driving tree buffer, fed from its own input and placed beside them, would
not add the stage. It is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco-part-a
     - route-part-d
   * - Setup, func, SS
     - +14.9 ps
     - +11.4 ps
   * - Hold, func, FF
     - +3.5 ps
     - +1.8 ps
   * - Clock-pin slew at TT
     - 53.0 ps
     - 43.8 ps
   * - Port register skew at SS (limit 45.5 ps)
     - 31.6 ps
     - 56.0 ps (8 registers over)
   * - Clock skew, latency at SS
     - 77 ps, 436 ps
     - 117 ps, 430 ps
   * - Synthesized cells, placed cells
     - 46,820, 53,551
     - 46,492, 50,449
   * - Utilization routed
     - 59.6%
     - 58.0%
   * - IR drop, power (workload)
     - 0.39%, 18.7 mW
     - 0.37%, 18.5 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The scan shift simulation passes through the four regrouped chains of the
final netlist.

Top
===

route-top-a
-----------

The clean-checkout run went on to the top (commit 7d031a6), built on the
views of route-part-b. The flow's own logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 21,119 cells
   * - placement (setup repair, ideal clocks)
     - WNS -400 ps, TNS -7.6 ns, worst from u_core_rst_sync.sync_q to u_dist.hold_q
   * - clock tree and repair
     - 151 delay buffers from the tree builder, 5,334 hold buffers; setup -592 ps, TNS -16.0 ns over 233 endpoints
   * - global route
     - no overflow, 11.9% of the routing resource, 388 mm of wire
   * - detailed route
     - 16,336, 6,102, 5,676, 3,065, 2,433 and 2,183 violations after iterations 0 to 5, about 100 minutes, not converged

The placed top's worst paths ran from the core reset synchronizer through
the reset term of the distributor's wake registers, crossing the die three
times between the west column and the map controller::

   -399.97 u_core_rst_sync.sync_q$_DFF_PN0_ -> u_dist.hold_q[0]$_SDFF_PN0_

The wake registers now take no reset (commit 0217378).

The tree builder puts the partitions, the SRAMs and the top's 104 clock gates
on one macro tree, and delays the register tree by the partitions' insertion
delay (about 440 ps at SS) with 151 buffers. Three ways of treating the
clock gates were tried on the placed top after its tree (the flow's own
figures, with the flow SDC):

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Setup
     - Hold after repair
   * - stock tree
     - -566 ps, 309 endpoints
     - repair stopped at the buffer allowance (RSZ-0060)
   * - moved to the register tree's leaves
     - -719 ps, 57 endpoints
     - -349 ps, moment unit registers 350 ps late
   * - buffers ahead of each gate to the ungated registers' latency
     - -604 ps, 144 endpoints
     - +10 ps

The stock tree left the gated registers 10 to 75 ps early against the
ungated ones. The flow now inserts buffers ahead of the gates (99 on the top
of commit 0509b9d), which is not in route-top-a. The worst paths of all three
trials are the resets reaching clock-gate enables and reg_ack through the
reset bypass that only scan_mode = 1 selects, which the flow SDC still times
while scan_mode is free. Sign-off holds scan_mode at 0 and does not see them.

The report written after iteration 5 places every one of the 2,183
violations in one box, x 290 to 330 um and y 170 to 210 um, which is the
area above the map strips where the placement seeds put the window tables
and coefficient registers (about 2,100 flops and their read multiplexers)
beside the register block. Global routing saw no overflow there, so the
hotspot is one of pin access and local wiring, mostly on M4 (947), M2 (638)
and M3 (360)::

   violation type: Short
        srcs: net:_08422_ net:clknet_leaf_13_core_clk_regs
        bbox = (309.7930, 173.8260) - (309.8390, 173.8440) on Layer M2

The next run spreads the tables over a larger seed area at a lower density,
or pads the cells there.

Sign-off on the global-route database
-------------------------------------

Without a routed top, ``signoff run`` was made on the global-route database
(``-D layout=5_1_grt``). Bench, design, size, coverage, mutants, equivalence,
the RTL match, crossings, placement, macros and antennas pass. The layout
and timing checks cannot run without routed nets::

   error run: extraction found no routed net; see build/signoff/dpm_top_grt/parasitics/SS.log

Two findings stand apart from routing. The top's write data bits 31 to 16
are read by no register, which is now listed under ``[[allow]]`` with its
reason. The top's gate-level bench, in which the partitions run as RTL,
stops on the first edge from random and all-ones starts::

   %Error: dpm_dwell_ctrl.sv:90: Assertion failed in dpm_tb.dut.u_u_part2.u_dwell: sample captured during a flush

The partitions' reset comes from a top register that starts at 1, so the
assertion checks the partition's random state before any reset has reached
it. It needs a guard that knows a reset has been seen.

Estimates at global route
-------------------------

The own checks ran on the routed partitions and the top's global-route
netlist with placement parasitics (run flat-a), so the top's figures are
estimates:

.. code-block:: text

   flat_timing: FAIL worst setup -474.3 ps (func_SS), worst hold -751.4 ps (shift_SS)
   core_skew: FAIL skew 228.0 ps at SS, latency 712.2 to 940.1 ps, mean 869.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 59.4% (target 54 +-2), widest channel 12.31 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.3%, dpm_top 6.6%, chip 7.2% (limit 32%)
   scan_shift: PASS 19 chains

The shift-mode hold miss is a removal check from ``reg_rst_n``, which the
shift SDC times as data on ``reg_clk``, into the core-domain synchronizer
``u_crossing_rst_sync`` against ``core_clk``. The setup miss is the reset
path into the wake registers, which the frozen RTL removes.

Second pass, up to the clock tree
---------------------------------

The frozen RTL with the gate delays and the wider distributor column was
placed and given its tree in the working tree (cts-top-b). Placement ended at
-227.6 ps, now on the partitions' ``scan_out`` ports to the south-edge pins,
with the reset path into the wake registers gone. After the tree the flow
reported -576 ps (TNS -9.8 ns over 113 endpoints, against -16.0 ns over 233
in route-top-a), worst again on reset bypass paths that sign-off does not
time. This run found that the gate delay buffers and their nets shared a
name, which stops the netlist reader of the sign-off command; the names now
differ. It was not routed.

route-top-c
-----------

The first top on the frozen RTL with the tables spread over the strips and the
east column at a seed density of 0.22, the register block's window write
registers (named ``u_dist.win_*``) seeded with the tables instead of 300 um
west of them, the scan ports at the west end of the south edge and the reset
bypass held beside its synchronizer. Placement ended at -171 ps on a path that
the bypass OR gate, left 300 um east, took west and east again; the gate now
follows the synchronizer too. After the tree the flow read -722 ps with 6,961
hold buffers. Global routing had no overflow. Detailed routing went from
14,360 violations to 5,365 in two iterations and was stopped, because the
table area still reached 86% of its cell area once the tree and the hold
buffers were in (flops 611, hold buffers 215 and clock cells 141 of the
1,444 um2 in a 50 by 40 um box).

route-top-d
-----------

The same top with global placement at a density of 0.35 (the top's cells
take a fifth of the free area), the seeds sparser, and the chains regrouped by
clock leaf after the tree, on the views of route-part-b, built in a separate
checkout. The densest 10 um bin of the table area fell from 86% to 57%, and
the hold buffers after the tree from 6,961 to 3,151. Placement met timing
(WNS +2.9 ps). Detailed routing converged::

   13402, 2423, 1977, 142, 13, 8, 4, 4, 0 violations after iterations 0 to 8 (91 minutes, other runs on the machine)

The sign-off run on it (all checks but the function ones, DRC and LVS) showed
the top's remaining classes:

* gate-level simulation now passes from random and all-ones starts, with the
  flush assertion armed after a reset.
* setup -243 ps at SS (255 endpoints): ``u_dist.beat_took_q`` to
  ``u_dist.table_base_q``, where a BUFx3 drove 300 um of wire (524 ps).
  Repair after global routing was off at the top.
* hold -48 ps at FF on 424 scan and data endpoints, which no repair after
  the tree's estimate could see.
* port register skew 86 ps at SS (limit 45.5 ps): the gates behind the moment
  unit's gate were delayed twice, so their 1,170 registers clocked 60 to 90
  ps after the ungated ones.
* clock-pin slew 74 ps at TT on 26 pins, and 83 pins over the slew limit on
  long links that regrouping made and on two unbuffered ``scan_in`` ports.
* shift mode: reg_rst_n against the crossing bound from its 4 ns input
  delay, the synchronizers' own release, and reg_clk registers into core_clk
  gate enables.
* three reset bounds to the forced outputs matched no path with
  ``scan_mode`` = 0.

The flow now delays nested gates from the delay already in ahead of them,
delays the partitions' clock pins to the registers' latency, buffers the
``scan_in`` ports, runs repair_design after regrouping and the stock repair
after global routing, and keeps the three reset bounds in the flow SDC. The
shift SDC was corrected, and a second run of sign-off's slack, exceptions,
constrained and sdc checks on route-top-d left only the routed top's own setup
and hold misses.

route-top-e
-----------

The top on the current flow and on the views of route-part-d, in the working
tree. Placement ended at +7.8 ps. The first attempt stopped in global routing
with 95 gcells of overflow on M3: a repair_design that the clock-tree hook ran
after regrouping had put two repeaters of one net into different channels
between the partitions, and the net between them crossed a strip. With that
step taken out, the hook inserted 52 buffers ahead of the clock gates, 12
ahead of the partition pins and 2,345 hold buffers, and global routing ended
without overflow; the repair after it added 2,413 hold buffers. Its setup
repair worked on a flow-only path from scan_mode to reg_ack (-880 ps), which
the flow SDC bounds at four cycles against the register port's 2.5 ns output
budget while scan_mode is free; sign-off holds scan_mode constant and does
not see it. Detailed routing converged in 72 minutes::

   14538, 2604, 2524, 185, 31, 24, 15, 6, 3, 3, 3, 0 violations after iterations 0 to 11

Sign-off ran on it without DRC, LVS and the function checks. Placement,
grid, structure, macros, parasitics, corners, gate-level simulation, power,
routing, sdc, constrained and exceptions pass. The rest::

   fail setup/func/SS: -0.11946 ns (at least 0), u_map.pending_q[5]$_SDFF_PN0_/QN to u_map.noise_q[29]$_DFF_P_/D; 118 of 10090 endpoints miss, by 7.441 ns in all
   fail hold/shift/FF: -0.005965 ns (at least 0), core_rst_n to smp_flush[0]$_SDFF_PN0_/D; 3 of 10030 endpoints miss, by 0.008838 ns in all
   fail port_skew/func/SS/core_clk: 0.052909 ns (at most 0.04545), smp_wake[3]$_DFF_P_/CLK at 0.7454, mean 0.7983; 2 of 180 port registers over
   fail slew/func/TT: 155.26 ps (at most 60), smp_wake[3]$_DFF_P_/CLK; 32 of 4651 pins over
   fail slew/func/SS: 37 pins over; worst place2204/A 0.4984 ns (at most 0.32), place3156/A 0.4598 ns (at most 0.32)
   fail drop/VSS: 2.4719 % (at most 1.4), 17.3 mV at u_part1 (145.53, 147.465)

Against route-top-d, setup improved from -242.7 to -119.5 ps and hold at FF
from -48.0 ps on 424 endpoints to -6.0 ps on 5, and the port register skew
from 85.9 to 52.9 ps. The tree's own skew is 95.7 ps at a latency of 798 ps.
The IR check now counts each partition with the 18.5 mW of its own run
(91.6 mW in all against 17.4 mW in route-top-d), and the drop over the
strips is 2.47%, over the top's 1.4% share. The scan shift simulation passes
through all 19 chains of the final netlist. The causes of the slow clock
pins and of the setup misses in the map controller were not analysed before
the landing.

Top clock trials
----------------

Three trials of the clock-tree stage ran in a scratch folder from route-top-e's
stitched database and the views of route-part-d, on four threads, with the
flow SDC that leaves scan_mode to the outputs untimed. The figures are the
hook's own after its repair (placement parasitics, M5 clock wires):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder's delay buffers
     - Hold buffers
     - WNS (ps)
     - TNS (ns)
   * - route-top-e's hooks
     - 159
     - 2,345
     - -390.8
     - -5.43
   * - partitions on a trunk, per-pin delays
     - 77
     - 2,677
     - -382.9
     - -0.75
   * - the same with ``-no_insertion_delay``
     - 0
     - 10,029
     - -522.0
     -

The worst path of the first two is the same scan link from ``scan_in[17]``
(485 ps of wire to ``u_dist.s1_coef_q[1][13]``). With the partitions on the
tree builder's net, the builder delayed the top's register tree and each
gate's branch by the partitions' insertion delay in chains of its own (12 to
20 buffers each), which share no path, so OCV counted on about 500 ps of each
side: on route-top-e the path ``u_map.pending_q[5]`` to ``u_map.noise_q[29]``
carried seven hold buffers and missed setup by 119.5 ps. With the trunk the
top's registers clock at 625 ps instead of 810 ps, and the failing endpoints
after the hook's repair fell from 176 (64 of them ``m_axis_tready`` to
``m_axis_tdata`` and 55 ``s_axis_tdata`` to ``u_dist.s1_data_q``) to 16. The
trunk trial took more hold buffers, 311 of them from ``u_dist.shadow_q`` to
``u_dist.active_q``, where two gates of the window table arrived 367 and 461
ps at FF through different branches of the builder's macro tree. Without
insertion delay the builder left the gated registers some 130 to 230 ps after
the ungated ones, and hold repair took 10,029 buffers; that setting was
dropped. The flow takes the trunk, with the partitions' delay as one chain
ahead of the trunk's root instead of a chain at each pin.

route-top-f
-----------

The top on the trunk, the grid of M7 on 5.4 um and M8 on 8.4 um, the flow SDC
with scan_mode to the outputs untimed and the ECO stage, on the views of
route-part-e, in the working tree. After the tree the tree builder had
inserted 75 delay buffers, the hook 114 ahead of the 104 clock gates and four
ahead of the trunk's root, and the partitions' registers clocked within 6.2
ps of the top's ungated mean (645 ps at SS). The hook's repair added 2,222
hold buffers and ended at -36.9 ps of setup (TNS -0.096 ns) with hold met.

Global routing ended without overflow, but its parasitics moved the top's
tree and not the trunk. A separate session on the clock-tree database read::

   placement: top mean slow 643.1 fast 414.7; partition pins slow/fast 262.5/151.0 (all four within 0.6 ps)
   grt: top mean slow 733.2 fast 493.6; partition pins slow/fast 270.8/156.0

The likely cause, not checked net by net, is that the builder's tree runs
over and around the partitions, which block M1 to M6, so that its routed
wires are longer than the placement estimate, while the trunk runs in the
open distributor column. The partitions' registers then clock
about 80 ps ahead of the top's, and the repair after global routing started
from setup -232.5 ps on 176 endpoints and hold -154.2 ps on 1,816 endpoints
(TNS -136 ns), most of them the partitions' outputs into ``u_map``. The
balance between the trunk and the tree has to be taken on global-route
parasitics, ahead of that repair. A trial from the clock-tree database put
three buffers ahead of the trunk's root after a first global route, which
brought the partitions' registers to 730.5 ps against the top's 733.2 ps at
SS; the slack on global-route parasitics stayed at -473.5 ps of setup and
-140.6 ps of hold (TNS -141 ns), so the means are not the cause of the hold
misses, which were not traced further. The repair after global routing ran 59
minutes and added 5,506 hold buffers.

Detailed routing then stalled::

   17873, 4049, 3623, ... 150, 124, 120, 119, 115 violations after iterations 0 to 17
   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      1      4      4     65
   Short                1      0      0      0     26
   eolKeepOut           0      0      0      0     14

In clean-a, on M7 straps of 10.8 um, M6 held 42 of the 14,020 violations
after iteration 0 and at most two after it. The doubled M6-M7 via arrays of the
5.4 um M7 straps are the likely cause; the markers were not placed against
the grid. The run was stopped after iteration 17 (about 95 minutes of
detailed routing), and the flow's M7 straps went back to 10.8 um, with M8
kept on 8.4 um. The top of the current flow has therefore not been routed.

route-top-g
-----------

The current flow's top, with M7 straps back on 10.8 um, was started from the
floorplan in the working tree. Placement and the clock tree repeated
route-top-f's figures exactly (four shared buffers ahead of the trunk, 2,222
hold buffers, -36.9 ps and TNS -0.096 ns after the hook). Global routing ended
without overflow, with M6 at 698,326 and M7 at 717,792 tracks of resource
against 694,048 and 632,620 with M7 on 5.4 um; its repair started from setup
-194.8 ps on 181 endpoints and hold misses on 1,823 endpoints, as in
route-top-f, and the run was stopped there.

route-top-h
-----------

The current flow's top from route-top-g's clock-tree database, to see the
repair after global routing through. It ended at setup -112.7 ps
(``u_dist.table_took_q``) after 202 setup endpoints, and repaired hold on 1,823
endpoints with 5,455 buffers; the stage took 3,700 s, 3,365 of them in
``repair_timing``. The run was stopped in detailed routing once the cause below
was found.

The cause
^^^^^^^^^

A separate session ran global routing on the same database and compared each
unit's clock arrival at FF with the placement estimate (mean over the
registers, flow SDC)::

   unit        placement   global route (max)
   u_dist          420.5     527.7 (572.9)
   u_map           413.3     453.6 (580.5)
   u_regs          424.0     555.3 (567.2)
   u_moment        399.3     415.2 (433.3)
   other           412.0     468.9 (590.8)

and the hold misses were mostly inside ``u_dist``, ``u_map`` and the top's
own registers, not only the partitions' outputs. The clock nets whose routes
ran longest against their spans were two nets of the tree builder's top
levels, 313 and 316 um of guide for 137 and 157 um of half-perimeter, one
from a buffer in the middle channel between the partitions to a buffer in
the lower channel: its guide ran along the channel to the stack's east end,
down the map controller channel and back west. A two-pin net placed for the
purpose between (150, 120) and (150, 61) um routed the same way. Over the
stack the top has M7 only, and the global router's resource table gave M7
717,792 tracks, about what the area outside the stack holds. The global
router closes its top routing layer over a block whose obstructions reach
the layer below it, and the partitions' obstructions reach M6 with M7 as the
top's top layer. With M8 as the router's top layer the same table gave M7
1,319,484 tracks and the probe net went straight up M7.

Two trials on the tree itself were made first and dropped: one tree for
each side of the stack, built below two roots with ``-clk_nets``, left the
nested clock gates' branches up to 330 ps late, as the builder balances
nothing across the nets it is given (13,791 hold buffers after the tree);
placement blockages over the channels while the tree is built moved the
builder's buffers to the margins above and below the stack and kept the
detours (u_map up to 665 ps at global route).

route-top-i
-----------

The flow now runs the top's global routing with M8 as the router's top
layer under an obstruction over the whole die, so that nothing uses M8, and
gives detailed routing M7 as its top layer again (``flow/dpm_top_pre_grt.tcl``
and ``flow/dpm_top_pre_drt.tcl``). From the same clock-tree database, the
global-route session above read the units' clock arrivals within 16 ps of
the placement estimate (u_dist 432.0, u_map 425.9, u_regs 430.1, u_moment
415.9 ps at FF, all maxima under 470 ps), and 37 hold paths failing, the worst
-12.7 ps, against 1,613 failing paths before. The flow's stage then
repaired setup on 202 endpoints to -22.7 ps at ``scan_out[16]`` and hold on
140 endpoints with 181 buffers, and took 266 s in all::

   M7             1319484         30601            2.32%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   final |  13 |  60 |  7 |  0 |  0 | +0.0% | -22.688 | -43120.5 | -22.7 | 1 | scan_out[16]
   [INFO RSZ-0032] Inserted 181 hold buffers.

Detailed routing took 6,626 s (eight threads, part of it beside other runs)
and ended with two M6 shorts at the partitions' east edge, where a top net
reaches a partition pin::

   13784, 2701, 2365, 95, 34, 25, 25, ... 2 violations after iterations 0 to 64
   Viol/Layer          M6
   Short                2

Sign-off of route-top-i (the views of route-part-e), whole run: SIGNOFF FAIL,
23 checks passing, DRC (3,264 s), LVS, gate-level simulation, equivalence
and mutants among them. The lines that did not pass::

   OPEN  electrical   fail slew/func/SS: 25 pins over; worst place3020/Y 0.3793 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.088207 ns, u_map.pending_q[0] to u_map.noise_q[29]/D; 204 of 10090 endpoints miss
                      fail hold/func/FF: -0.011555 ns, m_axis_tdata[28] to u_dist.active_q[10][3]/SI; 20 of 10034 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.079589 ns (at most 0.04545), smp_wake[3]/CLK at 0.5355, mean 0.6151; 13 of 180 port registers over
                      fail slew/func/TT: 126.22 ps (at most 60), u_map.update_data_q/CLK; 20 of 4651 pins over
   FAIL  routing      fail rules/Short/M6: 2 ... cfg_smooth_q[0][1] and inst:u_part0 at 277.797 189.904 um, inst:u_part3 and net3054 at 277.828 11.664 um
   OPEN  ir           fail drop/VDD: 2.5543 % (at most 1.4), 17.9 mV at u_part3 (145.53, 30.153)
                      fail drop/VSS: 2.1336 % (at most 1.4), 14.9 mV at u_part1 (145.53, 147.465)
   OPEN  levels       fail dpm_part: build/signoff/part_e_rec/report.json says FAIL
   FAIL  record       fail setup_slack_ns: -0.088207, recorded as -0.14016

The record line compared with clean-a's figures; the top's rows of
runs/signoff.csv were then written from this run (``--only
size,placement,slack,power,routing --record``). Against clean-a, setup went
from -140.2 to -88.2 ps, hold at FF from -15.6 to -11.6 ps, and the static
drop at the bump points from 6.71% and 4.81% (route-top-e's grid) to 2.55%
and 2.13% with M8 on 8.4 um; the port register skew is now on the early
side (``smp_wake[3]`` 79.6 ps before the mean). The two shorts sit where a
top net comes down beside a partition's pin within 0.3 um of its edge, inside
the partition's M6 obstruction; no such short appeared while M7 was closed
over the stack.

Not checked
===========

The top's ECO stage (``make eco-top``) has not run, and its incremental global
routing does not open M7 over the partitions as the flow's global routing
stage now does. route-top-i was built in the working tree on route-part-e, whose flow is the
partition's current one; a clean rebuild of the partition was last compared
with the working tree at route-part-d, and differed (clean-a). The whole
sign-off of a top built from a clean checkout is that of clean-a, on the
flow of route-top-e (runs/clean_signoff.rst).
