================================
Clock trees, routing and GDS
================================

Both levels go from the placed and stitched database through the stock
clock tree, global route, detailed route, fill, final report and GDS steps,
with both corners loaded and the SDC read again once the tree is built.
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
pins are the cfg_ registers behind one clock gate whose net the tree builder
left unbuffered, and sizing the gate after the tree did not happen because
repair_design leaves clock nets alone. Both are for an ECO stage on the
routed database, which has not been written yet.

Not checked
===========

The partition's abstract at the top and the top's own results are in the
top section, written once its run ends.
