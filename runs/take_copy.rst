===========================================
Take copy and early wake at the top
===========================================

The distributor keeps a copy of the beat index beside the window tables, so
that the coefficient read and the active table's copy enable do not wait for
a 300 um wire from the beat counter at the west edge. Up to commit 421b00f the
copy was a register of the beat (``table_base_q``) and one of the take
decision (``table_took_q``), added together at the tables. The take register
loads a function of ``s_axis_tvalid``, whose input budget leaves about half a
cycle, and its output went through the 8-bit increment, the index decode and
the 16-way read of each coefficient group, or through the beat-0 test to the
enables of the active table's clock gates, which stand early on the tree.
Both paths share one crossing from the pins to the tables. Clean-b missed
setup by 22.8 ps on the input side (runs/clean_signoff.rst), and run
route-top-l by 28.4 ps on the same endpoint.

Cause
-----

The take register was seeded with the table flops. It has no index in its
name, so the seeding order put it last, in the top row of the table area at
(349.7, 236.5) um, 90 um past the gates that read it. Moving it along the
crossing only moved the shortage from one path to the other, since the two
paths together had between -5 and +22 ps of margin on the global-route
estimates. The remedy is in the RTL: the tables now keep the index of this
beat and of the next one and both beat-0 tests (``table_index_q``,
``table_index_next_q``, ``table_zero_q``, ``table_last_q``), and the take
register only chooses between them. The function is unchanged, the testbench
passes, and the four-state run passes. The take register stands in the middle
channel of the stack, 15% of the way across (``placement_anchors`` in
``flow/dpm_top.tcl``).

The new netlist placed the gate of ``u_dist.early_wake[0]`` at the map
controller, since two of its inputs come from there. The path from the map's
clear state through the distributor's flush terms to ``u_dist.hold_q[0]``
then crossed the die three times, and global routing's repair left it at
-17.2 ps::

   final |  2 |  25 |  4 | 0 | 3 | +0.0% | -17.191 | -42946.7 | -24.6 | 2 | u_dist.hold_q\[0\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The drivers of the four early-wake nets are now anchored beside the wake
flops, found by the nets they drive (``placement_driver_anchors``, a new step
of ``flow/place.tcl`` that the partition does not use).

Trials
------

All trials ran the top from synthesis to global routing on clean-b's
partition views, at twelve threads. The slacks are read by
``scripts/route_estimate_paths.tcl`` (or the same commands before it was
written) on the global-route parasitics at SS: the input path ends at the
take register, the output path is the worst one starting there.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12

   * - Run
     - Change
     - Input (ps)
     - Output (ps)
     - Worst (ps)
   * - clean-b
     - commit e2e3929, register seeded with the tables
     - +13.2
     - +8.8
     - +0.1
   * - take-a
     - register seeded beside the pins (commit e69f5f4, stopped after placement)
     - +236 (placement)
     - -104 (placement)
     - 
   * - take-b
     - register at the west end of the table area (commit b97df91)
     - -6.0
     - +1.4
     - -10.0
   * - take-c
     - indices kept ready, register 40% across the stack (not committed)
     - -15.2
     - +0.4
     - -18.2
   * - take-d
     - indices kept ready, register beside the pins (not committed)
     - +78.5
     - +1.7
     - -0.5
   * - take-e
     - indices kept ready, register 15% across (commit 1927c35)
     - +66.3
     - +61.5
     - -18.0 (``hold_q[0]``)
   * - take-f
     - take-e with the early-wake gates anchored (commit 421b00f)
     - +64.1
     - +56.8
     - 0.0

In take-b and take-c, hold buffers on the ``s_axis_tvalid`` trunk (two of
them in take-c, 86 ps) took part of the input path's margin; the capture clock
of the take register is also some 40 ps earlier than the mean register arrival
that the input budget is measured from. With the indices kept ready, the output
side gained about 60 ps and both paths keep over 55 ps.

Routed trial take-f
-------------------

take-f went on from global routing through detailed routing (0 violations),
the ECO stage and the swap stage on clean-b's partition, at commit 421b00f,
and the top's whole sign-off ran at commit 5d1120a (same flow and RTL, with
the extended bench), reading clean-b's partition sign-off::

   figure                   before          after
   setup (ps)                -6.45           4.51
   hold (ps)                -20.53          -4.25
   round 1: 136 balance buffers, 6 clock buffers, 609 new, 7 resized and 0 moved cells, 26955 nets routed again
   2 swaps: 2 to a slower flavour, 0 to a faster one, 0 minutes

   FAIL  slack        42 of 43 items passed, 122 s
           fail pending/setup/func/SS: nothing fails under the pending row dpm_top:slack:setup/func/SS: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail dpm_part: .../signoff/dpm_part/report.json says PASS, but changed since: rtl/top/dpm_distributor.sv
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 3952, recorded as 3861.6 (within 77.2)
           fail pending/setup_slack_ns: nothing fails under the pending row dpm_top:record:setup_slack_ns: remove the row
   SIGNOFF FAIL dpm_top (not signed off): 26 passed; failed: slack, levels, record

Every other check passes: setup +6.9 ps at SS, hold +4.0 ps at FF, clock-pin
slew 49.3 ps, port skew 24.7 ps, IR 1.15%, DRC, LVS, equivalence and
gate-level simulation, 25,730 placed cells, 85.8 mW. The take register is no
longer among the worst paths. The slack and record failures are the two
pending rows that nothing fails under any more, and they are removed. The
levels failure comes from reading a partition sign-off made before the RTL
change, which a ``make signoff`` from an empty build does not do. The top's
cell area grew by 90 um2 (2.3%) with the new table registers and the moved
gates, and runs/signoff.csv was renewed from this run with ``--only
placement,slack,record --record``.

The own checks on take-f with clean-b's partition: flat timing passes (setup
+6.9 ps, hold +4.0 ps), core skew 51.8 ps at FF, SLVT share 6.7% / 9.0% /
6.9%, idle power 13.2% at SS, the scan input proof passes, and the scan shift
passes through all 19 chains. Partition utilization fails at 57.2% as before.
The routed picture is take_f_dpm_top_routed.png.

What was not run
----------------

take-f is a trial on clean-b's partition, not a ``make signoff`` from an
empty build. The clean runs started at commits b69232b, b97df91 and 1927c35
were stopped before their top stages, once a trial of the next commit had
shown the previous one short; none of them reached a result.
