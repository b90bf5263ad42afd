==========================
Clock trees across levels
==========================

Partition, route-part-h
=======================

route-part-e left the partition's clock pins 116 ps apart at SS with the tree
builder's stock settings, against the plan's 50 ps share. Grouping the
register arrivals of its tree-stage database by the clock gate above them
showed where the spread came from:

- each gated branch was tight (2 to 10 ps), but the branch means lay 74 ps
  apart, from 434 ps (``u_products.word_high``) to 508 ps;
- the ungated tree behind the root gate was the latest, 459 to 546 ps, because
  the tree builder had put four of its delay buffers ahead of it;
- the root gate was the smallest ``ICGx1``, with 65 to 77 ps of slew into the
  whole tree, and cost about 40 ps of latency on every path.

Trials of the tree builder's own settings on the same placed database changed
little (placement estimate, SS, before timing repair):

.. list-table::
   :header-rows: 1

   * - Settings
     - Clock pin spread
     - Hold buffers at the tree
   * - stock (BUFx24, 20 sinks)
     - 433 to 546 ps (113 ps)
     - 1,494
   * - ``-balance_levels``
     - identical to stock
     - 1,494
   * - ``-delay_buffer_derate 0``
     - identical to stock
     - 1,494
   * - 12 sinks, 20 um, 60 um between buffers
     - 478 to 608 ps (130 ps)
     - 2,847
   * - BUFx12, BUFx24 root
     - 466 to 560 ps (94 ps)
     - 2,609
   * - BUFx16f, BUFx24 root, 30 sinks, 40 um
     - 452 to 539 ps (87 ps)
     - 1,894

The flow now builds the tree with the last settings, sizes the root gate to
``ICGx4`` and the branch gates to ``ICGx3``, takes out the tree builder's delay
buffers and balances the tree from the root down on measured leaf arrivals
(``flow/clock_balance.tcl``, described in the specification under Clock
trees). The tree-stage log reads::

    clock balance: 36 delay buffers of the tree builder removed
    clock balance before: 366 leaf nets, mean arrivals 232.5 to 480.2 ps
    clock balance after: 366 leaf nets, mean arrivals 457.4 to 477.6 ps
    clock balance: 188 buffers (BUFx6f_ASAP7_75t_L) inserted

The whole sign-off run of route-part-h (``signoff run``, 26 checks passing)
compares with route-part-e as follows. Skew, latency and slacks are the sign-off
command's figures; hold buffers are the instances that timing repair named
``hold*`` in the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-part-e
     - route-part-h
   * - Clock skew at SS
     - 116.1 ps
     - 31.2 ps
   * - Clock latency at SS
     - 430.1 ps
     - 395.5 ps
   * - Port register skew at SS (limit 45.5 ps)
     - 55.0 ps
     - 16.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 43.3 ps
     - 49.5 ps
   * - Setup slack, SS
     - +10.4 ps
     - +16.7 ps
   * - Hold slack, FF
     - -3.1 ps
     - +7.9 ps
   * - Hold buffers
     - 2,700
     - 2,136
   * - Tree buffers and loads (``clkbuf``, ``clkload``)
     - 930
     - 591
   * - Balance or delay buffers
     - 39
     - 188
   * - Placed cells
     - 50,509
     - 49,874
   * - Utilization (limit 54 +/- 2%)
     - 58.0%
     - 57.2%
   * - Power on the workload
     - 18.5 mW
     - 17.3 mW
   * - Clock power
     - 4.3 mW
     - 3.1 mW
   * - Static IR (limit 0.6%)
     - 0.41%
     - 0.32%

A second whole sign-off run of route-part-h, after the two partition rows left
the pending list and the record took route-part-h's figures, reads SIGNOFF
PASS with 29 checks passing (``build/signoff/part_h_full``, 16 minutes at six
jobs). The partition's stages of route-part-h ran from the flow of commit
fd49dd5; its placement and all stages before it are those of route-part-e.

Measured from the extracted routed layout with an own session (every clock
pin, SS, from the port with its driving cell), the clock pins arrive from
410.0 to 442.6 ps, mean 424.8 ps. The earliest are in FFT stage 2 and the
window, the latest in the ungated tree (``dwell_threshold[34]``). The slow
timing view gives clock-tree paths of 335.8 to 385.3 ps from the pin.

What stays open:

- The balance is made of chains of buffers added after the tree is built, up
  to 15 on one path and 14 (about 257 ps at SS) ahead of the port registers,
  which hang ahead of the root gate. The plan's budget asks for a tree that
  meets its share by design. A tree with level-matched branches has not been
  built.
- The balance is made at SS only; TT and FF follow from the same cells.
  Sign-off's port skew passes at all three corners.
- Utilization is still 3.2 points over the target.

Top, route-top-j
================

The top's hooks feed the four partition pins from a trunk and balance the
top's ``core_clk`` tree and the trunk together, with each partition pin
counted at its arrival plus the slow view's derated insertion delay
(``flow/dpm_top_clock_balance.tcl``). A first attempt counted each partition
pin twice, once as a register clock pin at its bare arrival, so that the
balance aimed the partitions at half their insertion and padded the trunk by
about 190 ps too much; a fresh timing session on the tree-stage database put
the partition pins at 564 ps where the balance had read 375 ps. That attempt
was stopped at detailed routing and the tree stage run again.

route-top-j was built on route-part-h's views. Its stage input stamps match the
files of commit 6d9e2b7 and of the current commit, RTL included: its synthesis
ran after the distributor had reached its committed form, so its netlist holds
the map controller restructure, the wake during a clear and the clear that
waits for padded beats. The balance log reads::

    clock balance: 4 partition clock pins at 378.61356750000004 ps of insertion
    clock balance: 100 delay buffers of the tree builder removed
    clock balance before: 441 leaf nets, mean arrivals 298.8 to 734.8 ps
    clock balance after: 441 leaf nets, mean arrivals 728.9 to 751.4 ps
    clock balance: 514 buffers (BUFx6f_ASAP7_75t_L) inserted

Hold repair then needed 74 buffers at the tree and 3 after global routing,
where route-top-i's flow needed about 2,950 and 181. Detailed routing ended
with no violation after five iterations (17,634, 7,526, 2,275, 195, 56, then
0; about 100 minutes with other runs on the machine), and the two M6 shorts at the
partitions' east edge did not come back with M7 kept free along that edge.

The sign-off run on route-top-j left out drc, the function checks and the
equivalence, on the mistaken reading that the committed RTL had moved past its
netlist. A second run (``--only equiv,rtl,gatesim``, ``build/signoff/top_j_eq``)
passes all three; drc has not run. Against
route-top-i (``signoff run`` figures, own checks for core skew and flat timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-i
     - route-top-j
   * - Setup, SS
     - -88.2 ps, 204 endpoints
     - -28.6 ps, 3 endpoints
   * - Hold, FF
     - -11.6 ps, 20 endpoints
     - -6.9 ps, 7 endpoints
   * - Port register skew, SS (limit 45.5 ps)
     - 79.6 ps
     - 43.3 ps
   * - Clock-pin slew, TT
     - 126.2 ps on 20 pins
     - 103.7 ps on 31 pins
   * - Data pins over the slew limit, SS
     - 25
     - 4
   * - Static IR, VDD and VSS
     - 2.55% and 2.13%
     - 1.49% and 1.55%
   * - Router violations
     - 2 shorts
     - 0
   * - Core skew, SS (own check)
     - 161.7 ps
     - 114.0 ps
   * - Core skew, FF (own check)
     - not recorded
     - 60.7 ps
   * - Flat setup, SS (own check)
     - -158.8 ps
     - -141.1 ps
   * - Flat hold, FF (own check)
     - -11.6 ps
     - -6.9 ps

The core skew check names ``smp_coef[10]`` of the top as the earliest register
(640.7 ps) and ``u_part2/dwell_threshold[34]`` as the latest (754.7 ps). The
four partitions span 721.7 to 754.7 ps at SS and lie within 0.5 ps of each
other in their means; the top's own registers span 640.7 to 750.5 ps (mean
707.3 ps), so the top's tree, balanced on the placement estimate, has spread
again by the time it is routed and extracted. It is not re-balanced after
global routing. The worst flat setup path, ``access_addr[0]`` to
``u_reg_port.core_rdata_q[8]``, meets in the top's own sign-off, and the
difference has not been traced.

Top, route-top-k
================

Extracted against estimated arrivals
------------------------------------

A fresh timing session on route-top-j's final database read the mean arrival
of each of the top's 441 leaf nets three ways at SS, with the tree unchanged:
the placement estimate that the tree stage balances on
(``set_wire_rc -clock -layer M5``), the global-route estimate, and the
extracted SPEF. Against extraction:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Leaf nets, mean arrivals
     - Mean error
     - Largest error
   * - placement, as balanced
     - 728.9 to 751.4 ps
     - +32.1 ps
     - +89.2 ps (the leaves behind ``_18163_``, the ``smp_`` port registers)
   * - global route
     - 726.8 to 781.8 ps
     - +54.2 ps
     - +104.9 ps
   * - extracted
     - 640.9 to 749.9 ps
     -
     -

The error sits in the long tree wires: ``wire3608`` read 55.8 ps on the
estimate and 36.0 ps extracted, the gate ``_34189_`` 58.9 and 41.2 ps, while
the short chain buffers agreed within 1 ps. The four partition pins, reached
by the trunk's short wires, moved by 14 ps only. Neither estimate can serve a
balance to the 50 ps share, and the global-route one is further off than the
placement one, so the balance after global routing that review finding K6
asked for would not have held either.

The correction to the route-top-j record: its worst flat setup path is not
``access_addr[0]`` to ``u_reg_port.core_rdata_q[8]``, which meets flat by
+39.0 ps (its path group is printed first), but ``scan_in[1]`` to
``u_part0/u_fft.u_stage2.delay_re[0][30]``/SI at -141.1 ps, in the functional
mode: 454.5 ps of input budget after the mean arrival, 22.6 ps in the port
buffer, 258 ps to the partition across the stack and about 160 ps of the
partition's hold buffers at its scan input, captured by a flop whose clock
arrives 107 ps before the mean.

What route-top-k changes
------------------------

- The top's ECO stage (``flow/dpm_top_eco.tcl``) now runs in
  ``make final-top``. On extracted parasitics it balances ``core_clk`` the way
  the tree stage does, from the port down, towards the latest leaf: each tree
  cell gets as many ``BUFx6f`` ahead of it as bring the latest leaf below it to
  the tree's latest, with the buffer delay taken as the median of the tree
  stage's chained balance buffers on the extracted database (16.4 ps at SS on
  route-top-j), and the arrivals that follow computed from it. On route-top-j's
  database that placed 103 buffers at 95 tree cells and computed the leaf nets
  at 741.7 to 758.1 ps. The stage then copies tree buffers at slow clock pins,
  repairs slew, setup (15 ps margin) and hold (10 ps margin), and routes every
  net again.
- Routing only the changed nets, with the other nets' wires kept, was tried on
  route-top-j's database after that repair (538 nets): the router's first pass
  read some 44,600 violations a fifth of the way through, with or without the
  kept nets' guides, against 441 at the same point of route-top-j's full
  route. The cause has not been
  found, and the stage routes every net again.
- The M7 pattern's phase puts a strap pair across the partitions' centre line,
  where the static analysis draws each partition's whole current at one node
  (its voltage report has one node for each partition, at x = 145.53 um). With
  the first pair 1.0 um into the core the nearest VDD strap stood 1.3 um from
  that node. The grid rebuilt with the new phase on route-top-j's placed and
  routed database, analysed with the same static settings, read 1.15% on VDD
  and 1.06% on VSS, against 1.49% and 1.55% with the old phase (which the
  rebuild reproduced exactly).
- In the functional mode the core chains' scan inputs lose their setup check
  (``constraints/dpm_top_func_scan.sdc``): ``scan_en`` is low there, so no SI
  pin is sampled. The balance moves the top's mean register arrival, which the
  port budgets follow, by some 80 ps later, which would move the
  ``scan_in[1]`` path of route-top-j from -4.4 ps to about -90 ps in the top's
  own run. ``make scan-input-proof`` shows on the final netlists that the 18
  ports reach only SI pins, through 96 buffers and inverters, that each of
  those flops' SE follows ``scan_en`` through buffers, and that
  ``SDFHx1_ASAP7_75t_L``'s next state with SE low does not depend on SI
  (route-top-j with route-part-h); its tests fail on each kind of break.
- The top's steps run at 12 threads, the partition's at 8.

route-top-k's route log (``build/dpm_top/logs/5_route.log``) is incomplete: a
second ``make`` started by mistake during its detailed routing began the same
stage, wrote over the log and was stopped within two minutes; the first run
went on unharmed.

route-top-k
-----------

route-top-k has the stage inputs of commit 710f055 and was built on
route-part-h's views. Its tree stage repeated route-top-j's exactly (the same
balance log, 514 buffers, leaf nets at 728.9 to 751.4 ps on the placement
estimate, 74 hold buffers); the grid differs in the M7 phase, and detailed
routing ended with no violation. The ECO stage's first two runs stopped at the
global route of the repaired design (GRT-0116, congestion), once on M2 to M7
and once on M2 to M8 under the die-wide obstruction, both as incremental
routes; the third routes every net globally again and passed. Its report
(``build/dpm_top/reports/5_eco.rpt``, the flow's SDC, both corners loaded)::

    figure                   before          after
    setup (ps)               -39.98         -17.97
    hold (ps)                -14.69          -5.51
    TNS (ps)                 -71.18         -44.93
    clock slew (ps)            94.9           57.3
    pins over                    32              0
    cells                     25837          26166
    round 1: 108 balance buffers, 4 clock buffers, 331 new, 10 resized and 0 moved cells, 27387 nets routed again
    0 router violations after the last round, 107 minutes

The balance read the leaf nets at 644.5 to 742.3 ps extracted and placed 108
buffers at 103 tree cells (16.4 ps a buffer). The flow's SDC still times the
scan inputs in the functional mode, and its setup figure is
``u_part0/scan_in[0]``. Before routing, the repair met hold to +1.9 ps against
its 10 ps margin; routing every net again moved it to -5.5 ps.

Sign-off (``build/signoff/top_k``, the whole run, and
``build/signoff/top_k_pend``, ``--only crossings,clocks,ir,slack,electrical,levels``
after the pending rows and the scan-input crossing entry were written) and the
own checks, against route-top-j:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-j
     - route-top-k
   * - Setup, SS
     - -28.6 ps, 3 endpoints
     - +5.0 ps
   * - Hold, SS
     - +0.2 ps
     - -5.5 ps, 2 endpoints (``u_moment.sum_vv_q[24]`` to ``res_take_q[1]``/SI)
   * - Hold, FF
     - -6.9 ps, 7 endpoints
     - -2.8 ps, 3 endpoints (``u_map.write_q[29]`` to the map RAM's ``wd_in[29]``)
   * - Clock-pin slew, TT (limit 60 ps)
     - 103.7 ps on 31 pins
     - 55.4 ps
   * - Port register skew, SS (limit 45.5 ps)
     - 43.3 ps
     - 14.9 ps
   * - Data pins over the slew limit, SS
     - 4
     - 5, worst ``_26521_/B1`` at 0.371 ns
   * - Static IR, VDD and VSS (limit 1.4%)
     - 1.49% and 1.55%
     - 1.15% and 1.06%
   * - Router violations
     - 0
     - 0
   * - Core skew, SS (own check, limit 100 ps)
     - 114.0 ps
     - 58.8 ps (716.9 to 775.7 ps)
   * - Core skew, FF
     - 60.7 ps
     - 58.9 ps
   * - Top registers' spread, SS
     - 110 ps (640.7 to 750.5 ps)
     - 58.8 ps (716.9 to 775.7 ps)
   * - Flat setup, SS
     - -141.1 ps (a scan input)
     - -18.0 ps
   * - Flat hold
     - -6.9 ps
     - -5.5 ps at SS, -2.8 ps at FF
   * - Idle power, SS (limit 15%)
     - 13.1%
     - 13.4%

The four partitions span 736.9 to 770.5 ps at SS and the top's registers
716.9 to 775.7 ps; the earliest is ``u_regs.count_low_q[2][8]`` and the latest
``res_take_q[1]``, the capture end of the SS hold miss. The flat setup miss is
``cfg_smooth_q[0][0]`` of the top to ``u_part3/cfg_smooth_q[0]``: after the
top's wire it passes nine of the partition's hold buffers at that input (about
230 ps). The top's own run meets it; the gap is of the size of the 5% derate
on the partition's own clock tree and input chain, which the view's arcs do
not carry, and it has not been traced further.

What stays open at the top is hold on five endpoints and slew on five pins
that the full route after the ECO's repair moved. A second round on the
rerouted database needs another full route (107 minutes), since routing only
the changed nets did not work.

swap-top-k
----------

swap-top-k is route-top-k's ECO database taken through the swap stage
(``flow/swap.tcl``, commit b2b12cb) and the final stage by ``make
final-top``. The stage's own report (``build/dpm_top/reports/5_swap.rpt``,
the flow's SDC with both corners loaded, the ECO's extracted parasitics)::

    figure                         before          after
    setup (ps)                     -13.86         -13.86
    hold (ps)                       -5.51           3.08
    TNS (ps)                       -32.58         -32.58
    slew pins over                      5              2
    worst slew slack           _26521_/B1     _26521_/B1
    12 swaps: 5 to a slower flavour, 7 to a faster one, 0 minutes

The five slower swaps are registers on the hold paths (``u_moment.sum_vv_q[24]``,
``u_map.write_q[29]`` and ``[31]``, ``moment_take[1]``,
``m_axis_tdata[63]``, each L to R); the faster ones are the drivers of the
slew pins (``place3139`` BUFx2 L to SL, ``_28447_``, ``_28443_`` and
``_28435_`` INVx3 R to SL in two steps each). The setup figure of the flow's
SDC is again ``u_part0/scan_in[0]``, which sign-off does not time in the
functional mode; the stage keeps it from getting worse and does not chase it.

The whole sign-off run (``build/signoff/top_k_swap``) passes 28 checks,
DRC, LVS, equivalence and gate-level simulation among them::

    SIGNOFF FAIL dpm_top (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults
    fail pending/*: nothing fails under the pending row dpm_top:slack: remove the row
    fail slew/func/SS: 2 pins over; worst _26521_/B1 0.3473 ns (at most 0.32), u_dist.s2_flush_q$_SDFF_PN0_/D 0.3228 ns (at most 0.32)
    figures: ... setup_slack_ns=0.005021 hold_slack_ns=0.003514 ...

Setup is +5.0 ps and hold +3.5 ps at every corner; the slack check failed only
on the pending row that nothing fails under any more, which is removed. The
two slew pins sit on nets that the floorplan makes long. ``map_read_data[26]``
stands beside the map RAMs in the south of the east column (342.2, 54.8 um)
and feeds the register read multiplexer ``_26521_`` at (343.5, 221.1 um)
through one BUFx2 that placement put beside the register. The flush request
leaves the map controller (``place2284``, 314.4, 205.7 um) for the distributor
(``u_dist.s2_flush_q``, 2.3, 121.8 um) through two repeaters, the last of
which stands in a partition channel 190 um (Manhattan) from its load. A swap
cannot make either driver stronger.

The flat setup miss traced
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own timing of ``cfg_smooth_q[0][0]`` to ``u_part3``'s
``cfg_smooth[0]`` (route-top-k, SS, sign-off's parasitics) gives 83.2 ps of
slack against flat timing's -18.0 ps. A view written with and without the
SDC's derates is the same file (views-part-h-trial), and the partition's input
constraint is taken at an ideal edge while the top's edge at that pin is
379 ps: ``place3217`` (BUFx3) drives it over the top's wire, and 10% of the
528 partition input pins on route-top-k see edges over 307 ps, up to 579 ps.
With views whose input constraints are tables over the input transition,
read with the derates (commit e599e97), the top's own timing of the same path
on the same database reads -37.3 ps, and hold at the partitions' inputs stays
at +23.2 ps (SS) and +22.3 ps (FF). Flat timing is 19 ps above that figure;
the input's edge lies beyond the table's last point (320 ps), where the timer
extrapolates.

route-top-l
-----------

route-top-l is the top rebuilt from placement on the views of commit 76c365d
(input constraints derated over the input transition, each input limited to
320 ps), with the stage inputs of that commit, route-part-h's partition and
twelve threads, in a separate work tree (``make final-top``, 11:02 to 14:05).
The partition's views changed, so placement, the tree, both routes, the ECO and
the swap stage ran again. Detailed routing ended with no violation after 88
minutes, and the ECO's full route after 71. The ECO stage's report (the flow's
SDC)::

    figure                   before          after
    setup (ps)               -39.09        -145.35
    hold (ps)                -27.67          -2.89
    TNS (ps)                -884.85        -824.01
    clock slew (ps)            77.7           64.9
    pins over                    29             14
    cells                     24568          25010
    round 1: 77 balance buffers, 3 clock buffers, 445 new, 19 resized and 0 moved cells, 26223 nets routed again
    0 router violations after the last round, 71 minutes

The flow's SDC timed the shift paths from the core chains' scan inputs at the
functional period against the views' new input constraints, and the repair
stopped on them (``u_part1/scan_in[0]``, -62.9 ps, then ``u_part0/scan_in[0]``,
-136.5 ps after the route); sign-off leaves their setup out in the functional
mode. The swap stage then read each path in the wrong order: the timer lists a
path's pins from the endpoint back to the clock source, so its list of data
path cells held the launch clock's tree, and it swapped three tree buffers of
a gated clock (``clkbuf_0__18245_``, ``clkbuf_2_1__f__18245_``,
``clkbuf_2_2__f__18245_``). swap-top-k's run (commit b2b12cb) read its paths
the same way; its 12 swaps hold no tree buffer. Commit 80920c0 corrects both:
the flow's SDC leaves out the scan inputs' setup, and the stage reads the data
path from the endpoint to the first clock pin. On route-top-l's ECO database
the corrected stage swaps 15 cells, none in a tree, to hold +0.31 ps and setup
-27.3 ps in the flow's timing (swap-top-l-trial).

Sign-off of route-top-l (``build/signoff/top_l``, the whole run, 25 checks passing,
DRC, LVS, IR at 1.15% and equivalence among them)::

    SIGNOFF FAIL dpm_top (not signed off): 25 passed; failed: clocks, record; open: slack, electrical
    fail setup/func/SS: -0.028358 ns (at least 0), s_axis_tvalid to u_dist.table_took_q$_DFF_P_/D; 1 of 10011 endpoints miss
    fail hold/shift/TT: -0.009133 ns (at least 0), core_rst_n to smp_flush[0]$_SDFF_PN0_/D; 1 of 9969 endpoints miss
    fail slew/func/TT: 63.251 ps (at most 60), u_moment.log_out[8]$_DFFE_PP_/CLK; 14 of 4621 pins over
    fail slew/func/SS: 1 pins over; worst u_part0/scan_in[0] 0.4039 ns (at most 0.32)

The partition input's 320 ps limit is new in these views, and
``u_part0/scan_in[0]`` is the one input over it. Flat timing on route-top-l
with route-part-h (``build/checks_l``)::

    func_SS   setup WNS     -38.2 ps TNS      -185.9 ps   hold WNS      14.2 ps TNS         0.0 ps
    func_FF   setup WNS     100.4 ps TNS         0.0 ps   hold WNS       2.0 ps TNS         0.0 ps
    shift_SS  setup WNS      43.8 ps TNS         0.0 ps   hold WNS      -0.6 ps TNS        -0.6 ps
    shift_FF  setup WNS     417.2 ps TNS         0.0 ps   hold WNS     -13.9 ps TNS       -13.9 ps

The path into ``u_part3``'s ``cfg_smooth`` inputs, flat timing's worst on
route-top-k, is no longer among the worst: the top repaired it against the new
views. The worst setup is now ``s_axis_tvalid`` to ``u_dist.table_took_q``
(-38.2 ps flat, -28.4 ps in the top's own run, whose repair the scan-input
paths held up), then ``m_axis_tready`` into ``m_axis_tdata`` (-7.5 ps). The
worst hold, ``u_part1/res_count[6]`` to ``u_moment.count_q[6]`` at FF in shift
mode, is of the class that the fast view's clock-to-output left optimistic;
route-top-l's views predate the early output arcs and the view SDC without
the output load (commit f65b48f). route-top-l is therefore no better than
swap-top-k, which stays the top's database of record; route-top-l's stage
inputs are not those of HEAD, whose views and flow SDC differ.

route-top-m
-----------

route-top-m is the top built from placement on the stage inputs of commit
9aacc47 with route-part-h's views as they stand at that commit (no output
load, the earliest clock-to-output at FF, derated input tables over the input
transition), ``make final-top``, 15:47 to 17:46. Against route-top-l the flow
SDC also times the resets' hold through the scan bypass, as shift mode does
(route-top-l missed it at ``core_rst_n`` to ``smp_flush[0]``), the ECO's
clock-pin repair works down to 52 ps and its data slew repair keeps 20% of the
limit free. Detailed routing took 53 minutes and the ECO 55. The ECO stage's
own report::

    figure                   before          after
    setup (ps)                 1.98           8.12
    hold (ps)                -25.85          -1.39
    clock slew (ps)            83.2           56.6
    pins over                    28              0
    round 1: 94 balance buffers, 3 clock buffers, 613 new, 9 resized and 0 moved cells, 26612 nets routed again

The swap stage made 5 swaps, all registers to a slower flavour, to hold
+3.72 ps. Sign-off (``build/signoff/top_m``, the whole run)::

    SIGNOFF FAIL dpm_top (not signed off): 28 passed; failed: record; open: electrical
    pass setup/func/SS: 0.008119 ns (at least 0), u_moment.u_log2.product_high_q[0]$_DFF_P_/QN to u_moment.u_log2.square_mantissa_q[12]$_DFF_P_/D
    pass hold/func/FF: 0.003717 ns (at least 0), u_map.write_q[25]$_DFF_P_/QN to u_map.u_map_ram1.u_macro/wd_in[25]
    pass slew/func/TT: 55.121 ps (at most 60), u_fifo.write_ptr_q[2]$_SDFFE_PN0P_/CLK; 0 of 4621 pins over
    pass port_skew/func/SS/core_clk: 0.014958 ns (at most 0.04545), u_fifo.stage_count_q[0]$_SDFF_PN0_/CLK at 0.6706, mean 0.6557; 0 of 181 port registers over
    fail slew/func/SS: 1 pins over; worst clear_cmd$_SDFF_PN0_/D 0.5185 ns (at most 0.32)

The record check failed on figures that route-top-k had recorded (cell area
3861.6 against 3944.1 um2, wire length 328,520 against 339,160 um), and
``--record`` wrote route-top-m's (``build/signoff/top_m_rec``). Hold in shift
mode passes at +3.7 ps, with the resets' bypass paths repaired by the flow.

The slew miss is a data net of 328 um, from the repeater ``place2285`` in the
east column to ``clear_cmd`` at the west edge beside ``u_part1``. Extracted
after the first detailed route it carried 40 fF of wire and 249 ps of slew at
the register, inside the 256 ps to which the ECO repairs; the ECO's route of
every net gave it 64 fF and 519 ps. A repeater halfway along it, placed by a
trial copy of the ECO stage, could not be routed alone: with every other net's
wires kept and their guides removed the router reported 49,145 violations a
fifth of the way through its first pass (slew-fix-top-m-trial).

Flat timing and core skew with route-part-h (``build/checks_m``)::

    func_SS   setup WNS       8.1 ps TNS         0.0 ps   hold WNS      12.0 ps TNS         0.0 ps
    func_FF   setup WNS     171.0 ps TNS         0.0 ps   hold WNS       3.7 ps TNS         0.0 ps
    shift_SS  setup WNS      58.4 ps TNS         0.0 ps   hold WNS      12.0 ps TNS         0.0 ps
    shift_FF  setup WNS     444.0 ps TNS         0.0 ps   hold WNS       3.7 ps TNS         0.0 ps
    SS top registers 4552 min 686.9 max 749.5 mean 701.4 skew 62.6
    SS u_part0 registers 7970 min 684.1 max 716.6 mean 698.9 skew 32.6
    SS u_part3 registers 7970 min 685.4 max 718.0 mean 700.2 skew 32.6
    core_skew: PASS skew 65.4 ps at SS, latency 684.1 ps at u_part0/u_fft.u_stage2.delay_re[1][254]$_DFF_P_/CLK to 749.5 ps at res_take_q[1]$_SDFF_PN0_/CLK, mean 700.7 ps (limit 100 ps)

Flat timing now equals the top's own slack at SS and FF: the ``cfg_smooth``
path and the partition outputs' hold, which route-top-k missed flat, are met
on the corrected views, and the port budgets count from the top's own
reference register (runs/own_checks.rst). The four partitions' register means
lie within 3.9 ps of each other and of the top's mean. route-top-m replaced
swap-top-k as the top's database of record until route-top-n.

route-top-n
-----------

route-top-n takes route-top-m's routed database through the ECO stage of
commit 23b7a61, which also gives a repeater to every net longer than 250 um
before the route of every net. route-top-m had one such net, the 339 um one to
``clear_cmd``; the repair found it as the one long wire and mended 7 slew
violations besides (10 buffers in 8 nets). The ECO stage's report::

    figure                   before          after
    setup (ps)                 1.98          -8.60
    hold (ps)                -25.85          -6.05
    clock slew (ps)            83.2           57.2
    pins over                    28              0
    round 1: 94 balance buffers, 3 clock buffers, 614 new, 9 resized and 0 moved cells, 26613 nets routed again
    0 router violations after the last round, 58 minutes

The route of every net moved setup and hold below zero this time, and the swap
stage brought them back with 18 swaps (setup +3.87 ps, hold +3.18 ps, no slew
pin over, in its own timing). Sign-off (``build/signoff/top_n``, the whole
run, with the electrical pending row removed)::

    SIGNOFF PASS dpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass setup/func/SS: 0.002415 ns (at least 0), s_axis_tvalid to u_dist.table_took_q$_DFF_P_/D
    pass hold/func/FF: 0.003178 ns (at least 0), u_regs.count_carry_q[2]$_SDFFE_PP0P_/QN to u_regs.count_high_q[2][0]$_SDFF_PN0_/D
    pass slew/func/TT: 55.594 ps (at most 60), u_fifo.write_ptr_q[4]$_SDFFE_PN0P_/CLK; 0 of 4621 pins over
    pass port_skew/func/SS/core_clk: 0.014691 ns (at most 0.04545), smp_wake[1]$_DFF_P_/CLK at 0.6417, mean 0.6564; 0 of 181 port registers over
    pass slew/func/SS: 0 pins over; worst u_part1/scan_in[2] 0.2639 ns (at most 0.32)

Flat timing and core skew with route-part-h (``build/checks_n``)::

    func_SS   setup WNS       2.4 ps TNS         0.0 ps   hold WNS      12.1 ps TNS         0.0 ps
    func_FF   setup WNS     142.2 ps TNS         0.0 ps   hold WNS       3.2 ps TNS         0.0 ps
    shift_SS  setup WNS      49.5 ps TNS         0.0 ps   hold WNS      12.1 ps TNS         0.0 ps
    shift_FF  setup WNS     444.8 ps TNS         0.0 ps   hold WNS       3.2 ps TNS         0.0 ps
    core_skew: PASS skew 65.0 ps at SS, latency 682.8 ps at u_part0/u_fft.u_stage2.delay_re[1][254]$_DFF_P_/CLK to 747.8 ps at res_take_q[1]$_SDFF_PN0_/CLK, mean 699.6 ps (limit 100 ps)

route-top-n is the top's database of record. Its setup margin (+2.4 ps on the
input port path into ``u_dist.table_took_q``) is thin, and a run from a clean
checkout will give another route of every net; the clean run has not been
made.
