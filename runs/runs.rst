========
Run log
========

Figures at placement are at SS with ideal clocks, scan flops swapped in, clock
gates mapped, 5% OCV (10% on the SRAMs) and 30 ps setup uncertainty, before
any timing repair up to place-top-c and after setup repair from place-w16-f on. TNS is that of the functional paths; the flow's own SDC
leaves ``scan_en`` free, and the paths from it are left out. Area is the
cell area of the synthesized netlist including the macros' Liberty area. After the clock tree the
figures are the flow's own with propagated clocks. For routed runs they are the sign-off command's
(setup at SS, hold at FF, extracted parasitics), and area is that of the placed cells without fill,
plus the macros. Overflow is global routing's, DRC the sign-off deck's markers beyond a stock block's.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 9 9 8 7 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-w18-a
     - dpm_part
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,859
   * - place-w18-a
     - dpm_part
     - global placement, failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 7,859
   * - width-sweep
     - dpm_part
     - synthesis at W = 16 to 20
     - 
     - 
     - 
     - 
     - 
     - 6,847 (W = 16)
   * - place-w16-a
     - dpm_part
     - global placement
     - -80.5
     - -12.85
     - -12
     - 
     - 
     - 6,847
   * - place-w16-b
     - dpm_part
     - global placement
     - -313
     - -123
     - -11.8
     - 
     - 
     - 6,847
   * - place-w16-c
     - dpm_part
     - global placement, first carry-save RTL
     - -107.3
     - -26.89
     - 
     - 
     - 
     - 6,937
   * - place-w16-d
     - dpm_part
     - global placement, carry-save multipliers and twiddle in four stages
     - -27.9
     - -0.28
     - -12.5
     - 
     - 
     - 6,855
   * - place-top-a
     - dpm_top
     - global placement
     - -258
     - -17.08
     - -10
     - 
     - 
     - 10,168
   * - place-top-b
     - dpm_top
     - global placement, staged CORDIC, log engine and map update
     - -205.3
     - -5.47
     - 
     - 
     - 
     - 10,278
   * - place-w16-e
     - dpm_part
     - global placement, flow with placement checks
     - -33.7
     - -0.39
     - 
     - 
     - 
     - 6,855
   * - place-top-c
     - dpm_top
     - global placement, channels blocked, distributor seeded west
     - -250
     - -16.2
     - 
     - 
     - 
     - 10,278
   * - place-w16-f
     - dpm_part
     - placement with setup repair, root gate anchored
     - +2.9
     - 0
     - -11
     - 
     - 
     - 7,705
   * - cts-part-a
     - dpm_part
     - clock tree and global route (trial, previous write pass)
     - -31.2 (tree), -55.7 (global route)
     - -0.09
     - +10
     - 0
     - 
     - 
   * - place-top-d
     - dpm_top
     - placement with setup repair
     - -54.2
     - -0.68
     - 
     - 
     - 
     - 10,296
   * - place-top-e
     - dpm_top
     - placement, table read from a local beat copy
     - -169.6
     - -0.95
     - 
     - 
     - 
     - 
   * - place-top-f
     - dpm_top
     - placement, core reset synchronizer anchored west
     - -22.6
     - -0.43
     - 
     - 
     - 
     - 
   * - place-top-g
     - dpm_top
     - placement, scan_mode free, reset bounds to the forced outputs
     - -92.7
     - -0.10
     - 
     - 
     - 
     - 
   * - route-part-a
     - dpm_part
     - routed, GDS, whole sign-off
     - +11.5
     - 0
     - -14.4
     - 0
     - 0
     - 8,368
   * - cts-top-a
     - dpm_top
     - clock tree trials: stock, sinks moved, gates delayed
     - -566 / -719 / -604
     - 
     - -1.3 / -349 / +10
     - 
     - 
     - 
   * - route-part-b
     - dpm_part
     - routed from a clean checkout, GDS, whole sign-off
     - -9.3
     - -0.017
     - +1.9
     - 0
     - 0
     - 8,389
   * - route-top-a
     - dpm_top
     - clean checkout: placement, clock tree, global route; detailed route not converged
     - -400 (placement), -592 (tree)
     - -16.0 (tree)
     - +10 (tree)
     - 0
     - 2,183 router violations
     - 69,771
   * - cts-top-b
     - dpm_top
     - frozen RTL, gate delays, placement and clock tree
     - -227.6 (placement), -576 (tree)
     - -9.8 (tree)
     - +10 (tree)
     - 
     - 
     - 
   * - flat-a
     - both
     - own checks on the routed partitions and the top at global route, estimated
     - -474
     - 
     - -751 (shift)
     - 
     - 
     - 
   * - idle-a
     - both
     - idle power on the routed partitions and the top at global route, estimated
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-part-a
     - dpm_part
     - ECO on the routed database (clock buffers, setup and hold repair, routed again), GDS, whole sign-off
     - +14.9
     - 0
     - +3.5
     - 
     - 0
     - 8,414
   * - route-top-c
     - dpm_top
     - frozen RTL, tables spread, detailed route stopped after two iterations (5,365 violations)
     - -171 (placement), -722 (tree)
     - 
     - 
     - 0
     - 
     - 
   * - route-part-c
     - dpm_part
     - chains regrouped by clock leaf, detailed route (outline 264.33 um, set aside)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - route-top-d
     - dpm_top
     - placement density 0.35, chains regrouped, GDS on the views of route-part-b, sign-off without DRC and LVS
     - -242.7
     - -19.6
     - -48.0
     - 0
     - 
     - 69,542
   * - route-part-d
     - dpm_part
     - frozen outline, chains regrouped, ECO stage, GDS, whole sign-off
     - +11.4
     - 0
     - +1.8
     - 0
     - 0
     - 8,189
   * - route-top-e
     - dpm_top
     - current flow on the views of route-part-d, GDS, sign-off without DRC, LVS and the function checks
     - -119.5
     - -7.4
     - -6.0
     - 0
     - 
     - 69,657
   * - route-part-e
     - dpm_part
     - ECO copies the tree buffer at slow clock pins, GDS, whole sign-off
     - +10.4
     - 0
     - -3.1
     - 0
     - 0
     - 8,194
   * - clean-a, dpm_part
     - dpm_part
     - make signoff from a clean clone of commit 0479465 (route-part-d's flow), whole sign-off
     - +12.2
     - 0
     - +6.5
     - 0
     - 0
     - 8,190
   * - clean-a, dpm_top
     - dpm_top
     - make signoff from a clean clone of commit 0479465 (route-top-e's flow), GDS, whole sign-off, own checks
     - -140.2
     - -14.64
     - -15.6
     - 0
     - 0
     - 69,667
   * - route-top-f
     - dpm_top
     - trunk to the partitions, M7 straps on 5.4 um, views of route-part-e; detailed route stopped after iteration 17 at 115 violations
     - -36.9 (tree), -232.5 (global route, before repair)
     - -0.10 (tree)
     - +10.0 (tree), -154.2 (global route, before repair)
     - 0
     - 
     - 
   * - route-top-g
     - dpm_top
     - current flow (trunk, M7 straps on 10.8 um, M8 on 8.4 um), views of route-part-e; stopped in the repair after global routing
     - -36.9 (tree), -194.8 (global route, before repair)
     - -0.10 (tree)
     - +10.0 (tree)
     - 0
     - 
     - 
   * - route-top-h
     - dpm_top
     - current flow from route-top-g's tree; repair after global routing completed (5,455 hold buffers, 56 min), stopped in detailed routing
     - -112.7 (global route, after repair)
     - 
     - +9.2 (global route, after repair)
     - 0
     - 
     - 
   * - route-top-i
     - dpm_top
     - route-top-h with M7 open over the partitions in global routing (181 hold buffers, under 5 min), GDS, whole sign-off, views of route-part-e
     - -88.2
     - -5.51
     - -11.6
     - 0
     - 0 (2 router shorts on M6)
     - 65,507
   * - cts-part-trials
     - dpm_part
     - tree builder settings and the measured balance on route-part-e's placed database, tree stage only (runs/clock_tree.rst)
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-part-h
     - dpm_part
     - stage inputs of commit fd49dd5 (placement and earlier as route-part-e); BUFx16f tree of 30-sink leaves, sized gates, measured balance (188 buffers), ECO stage, GDS, whole sign-off: all checks pass but for the two pending rows, since removed, and the record (power); a second whole sign-off after those reads SIGNOFF PASS, 29 checks
     - +16.7
     - 0.00
     - +7.9
     - 0
     - 0
     - 8,074
   * - ci-c252ec6
     - both
     - .ci/run on a clean clone of commit c252ec6 with an empty HOME (30 minutes): function group of sign-off on both levels (coverage, mutants, bench figures), partition placement, early sign-off; 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-top-j (first)
     - dpm_top
     - balanced top tree on route-part-h's views; each partition pin counted twice in the balance, partitions about 190 ps late; stopped in detailed routing
     - -146.7 (global route, after repair)
     - 
     - 
     - 0
     - 
     - 
   * - route-top-j
     - dpm_top
     - the balance fixed; 74 hold buffers at the tree and 3 after global routing (route-top-i: about 2,950 and 181); M8 at 2 um on 5.6 um, M9 on 12.5 um; stage inputs of commit 6d9e2b7, RTL included; GDS; sign-off without drc, the function checks and equivalence, then equiv, rtl and gatesim passing in a run of their own; drc not run
     - -28.6
     - -0.03
     - -6.9
     - 0
     - not run (0 router violations)
     - 69,511
   * - eco-top-k (first two)
     - dpm_top
     - the ECO stage on route-top-k's routed database, stopped after the repair by GRT-0116 (congestion) in the incremental global route, once on M2 to M7 and once on M2 to M8 under the die-wide obstruction; the stage then routes every net globally again
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-top-k
     - dpm_top
     - stage inputs of commit 710f055 on route-part-h's views; M7 phase across the partitions' centre line; ECO stage in make final-top (balance on extracted parasitics, 108 buffers; repair; every net routed again, 107 minutes); whole sign-off: 24 checks pass, DRC among them (1,822 s); then crossings, clocks, ir and levels pass with the pending rows and the scan-input crossing entry brought up to date; hold and data slew open
     - +5.0
     - 0.00
     - -5.5 (SS), -2.8 (FF)
     - 0
     - 0
     - 69,550
   * - ci-710f055
     - both
     - .ci/run on a clean clone of commit 710f055 with an empty HOME (40 minutes, at low priority beside route-top-k's ECO stage); the scan-proof tests among the model tests; 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-cd1628c
     - both
     - .ci/run on a clean clone of commit cd1628c with an empty HOME (32 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - leaves-top-j
     - dpm_top
     - route-top-j's final database in a fresh session: leaf arrivals on the placement estimate, the global-route estimate and the extracted SPEF; the estimates read 32 and 54 ps late on average and up to 89 and 105 ps (clock_tree.rst)
     - 
     - 
     - 
     - 
     - 
     - 
   * - grid-phase-top-j
     - dpm_top
     - route-top-j's database with its grid rebuilt, the M7 pattern's phase moved by 1.634 um, same static analysis: 1.15% VDD and 1.06% VSS (old phase rebuilt: 1.49% and 1.55%)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-top-j-trial
     - dpm_top
     - the top's ECO stage on route-top-j's routed database with only the changed nets routed again (538 nets after balance and repair): some 44,600 router violations a fifth into the first pass, with or without the other nets' guides; stopped, and the stage routes every net again
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-part-i-trial
     - dpm_part
     - tree stage on route-part-h's placement with a BUFx12f tree and input hold repaired against 15 ps instead of 30 ps: 1,625 hold buffers (1,823), leaves 454.2 to 474.5 ps (457.4 to 477.6), 33 um2 less cell area, 0.23 points of utilization; no full run
     - 
     - 
     - 
     - 
     - 
     - 
   * - views-part-h-trial
     - dpm_part
     - route-part-h's slow view written with and without the SDC's derates: the same file; then with input constraints as tables over the input transition, read with the derates (commit e599e97): setup constraints up 39 to 53 ps at an ideal edge; route-top-k's own timing at SS of the path that flat timing missed by 18 ps goes from +83.2 ps to -37.3 ps, hold at the partitions' inputs +23.2 ps (SS) and +22.3 ps (FF)
     - 
     - 
     - 
     - 
     - 
     - 
   * - swap-top-k
     - dpm_top
     - route-top-k's ECO database through the swap stage (commit b2b12cb, 12 swaps) and the final stage; whole sign-off (top_k_swap): 28 checks pass, DRC among them; slack fails only on its pending row, which is removed; 2 data pins over the slew limit
     - +5.0
     - 0.00
     - +3.5
     - 0
     - 0
     - 69,550
   * - cts-part-j-trial
     - dpm_part
     - tree stage on route-part-h's placement with the kit's hold buffers (HB1xp67 to HB4xp67) freed for the hold repair: 821 HB cells, 83.8 um2, against 1,823 BUFx2, 132.9 um2; cell area 7,241.9 against 7,290.9 um2 (49 um2, 0.34 points of utilization); worst setup +0.10 ps; no full run
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-top-k-route-trial
     - dpm_top
     - two slew repairs on route-top-k's ECO database (place3139 to BUFx6f, a BUFx6f before u_dist.s2_flush_q), only the four changed nets' wires removed and every guide kept: detailed routing took up every net again; the first run (on the ECO database) was stopped 10 minutes into its first pass; the second (on swap-top-k's database, 4 threads at low priority beside route-top-l) ended its first pass with 700 violations after about 45 minutes and read 760 at 40% of the second, and was stopped after 63 minutes, no faster than routing every net
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-top-shared-trial
     - dpm_top
     - tree stage on HEAD's views (commit f65b48f) with the balance's first pass putting the buffers that both cells under the port need on the port's net: one buffer shared (66.5 ps, on the wire between the two), since the latest leaf lies under one of them; leaves 685 to 710 ps against a 692 ps target; not adopted. The same stage without it: leaves 685.4 to 708.9 ps, 2,005 hold buffers (route-top-l: 1,863), the flow SDC's worst setup (-431.9 ps) on a scan input net of 87.7 fF with a 1.59 ns edge into u_dist.shadow_q[19][11]/SI, which sign-off does not time in func; the global routing stage, whose repair_design would take that net, was not run
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-top-l
     - dpm_top
     - stage inputs of commit 76c365d (views with derated input constraints over the input transition and a 320 ps input limit) on route-part-h; from placement to GDS in a separate work tree, detailed routing 88 minutes, the ECO's full route 71 minutes, 0 router violations; whole sign-off: 25 checks pass, DRC among them; setup -28.4 ps (s_axis_tvalid to u_dist.table_took_q), hold -9.1 ps in shift (core_rst_n to smp_flush[0]), 14 clock pins over 60 ps at TT, u_part0/scan_in[0] at 0.404 ns against the views' new limit; flat setup -38.2 ps, hold -13.9 ps; the cfg_smooth path is repaired; not the database of record (clock_tree.rst)
     - -28.4
     - -0.03
     - -9.1 (shift)
     - 0
     - 0
     - 69,438
   * - views-part-h-out-trial
     - dpm_part
     - route-part-h's fast view written from an SDC without the output load and with its output arcs moved to the earliest path (commit f65b48f; 618 tables, by up to 26 ps): res_sum_hh[2]'s fall arc at 2.88 fF from 315.2 ps to 288.9 ps, against the partition's own 302.0 ps earliest and 315.3 ps latest path at 10 fF without derates; the top's own hold of u_part1/res_sum_hh[2] to u_moment.sum_hh_q[2] at FF on swap-top-k from +22.3 ps (the views of route-part-h) to -2.7 ps, against flat timing's -1.9 ps; the slow view differs only by the output load; no top built on these views
     - 
     - 
     - 
     - 
     - 
     - 
   * - swap-top-l-trial
     - dpm_top
     - the swap stage of commit 80920c0 (data path read from the endpoint to the first clock pin, the flow SDC without the scan inputs' setup) on route-top-l's ECO database: 15 swaps, none in a clock tree; the flow's timing from hold -2.89 ps and setup -48.2 ps to +0.31 ps and -27.3 ps; not taken further
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-swap-top-k
     - both
     - make handoff HANDOFF_DIR=build/handoff_swap_k on route-part-h and swap-top-k with the view constraints of commit 2a238ec: the top's slow Liberty stopped on the table count (531 tables, where four per setup check gave 540: the top has checks with one table and inputs with setup but no hold); with the count of commit d986146 every view of both levels was written: partition 516 constraint tables in each of SS, TT and FF, top 531
     - 
     - 
     - 
     - 
     - 
     - 
   * - sdc-reset-check
     - dpm_top
     - the top's flow SDC of commit 8100a52 and of its correction in one timing session each on swap-top-k's database with route-part-h's current views: hold from core_rst_n through the scan bypass is timed, the path core_rst_n to smp_flush[0] at FF reading -24.5 ps against the 30 ps margin (+5.5 ps without it); with a minimum input delay alone the timer found no setup path from core_rst_n, with a clocked maximum of 0 the reset bounds counted the reference register's arrival (_34192_/ENA at -443.5 ps), and with the unclocked maximum of the correction they read as with the old SDC (+287.8 ps)
     - 
     - 
     - 
     - 
     - 
     - 
   * - flat-ref-swap-k
     - both
     - flat timing of commit 3fc517d, func at SS only, on swap-top-k's and route-part-h's sign-off runs, with the port budgets' reference registers read from the top's effective SDC (core_clk u_dist.shadow_q[48][11], reg_clk access_wdata[5]): setup -18.0 ps (cfg_smooth into u_part3), TNS -18.1 ps against -31.0 ps with the flat mean, hold +23.4 ps
     - -18.0
     - -0.018
     - +23.4
     - 
     - 
     - 
   * - eco-part-session-trial
     - dpm_part
     - route-part-h's global-route database through the stock detailed route and the partition's ECO stage in one session, the ECO routing on the wires the first route left instead of removing them (a trial copy of flow/eco.tcl, 4 threads): the first route gave route-part-h's own figures before the ECO (setup +2.03 ps, hold -14.04 ps, 25 clock pins over 60 ps) in 48 minutes; the second route read every guide again, began with 2,445 violations against the first one's 13,516, ended with 0 in 32 minutes, and the ECO stage took 34 minutes in all, against route-part-h's 40 at 8 threads; after it setup +16.16 ps, hold +6.17 ps, 2 clock pins over 60 ps (70.4 ps), against route-part-h's +16.65 ps, +1.76 ps and 1 pin (65.1 ps) in the flow's own timing; not signed off, not adopted
     - 
     - 
     - 
     - 
     - 0
     - 
   * - route-top-m
     - dpm_top
     - stage inputs of commit 9aacc47 (the flow SDC that times the resets' hold through the scan bypass, the ECO's clock-pin repair down to 52 ps and its data slew repair with 20% margin, the swap stage reading paths from the endpoint, the scan inputs' setup left out of the flow SDC, and route-part-h's views without the output load, with the earliest clock-to-output at FF and derated input tables), by ``make final-top`` from placement, 15:47 to 17:46: detailed routing 53 minutes, ECO 55 minutes (94 balance buffers, 3 clock-pin copies, 613 new cells; its own timing from setup +1.98 ps, hold -25.85 ps and 28 clock pins over 60 ps to +8.12 ps, -1.39 ps and none), swap stage 5 swaps to hold +3.72 ps; whole sign-off (top_m): 28 checks pass, DRC, LVS, equivalence, gate-level simulation, slack at every corner in both modes, clocks (clock-pin slew 55.1 ps at TT, port skew 15.0 ps), IR (1.15% VDD, 1.06% VSS) among them; open: electrical, clear_cmd/D at 0.519 ns; failed: record, whose figures were route-top-k's (written again by ``--record``, top_m_rec); own checks with route-part-h: flat setup +8.1 ps, flat hold +3.7 ps, core skew 65.4 ps at SS, SLVT 6.7/5.3/6.5%, idle power 13.2% at SS, scan input proof and scan shift through 19 chains pass, partition utilization 57.2% fails; the top's database of record until route-top-n
     - +8.1
     - 0.00
     - +3.7
     - 0
     - 0
     - 69,467
   * - slew-fix-top-m-trial
     - dpm_top
     - route-top-m's final database with a BUFx12f repeater inserted by script halfway along clear_cmd/D's 328 um net in the channel between u_part0 and u_part1 (a trial copy of the ECO stage, 3 threads): the resizer stopped with EST-0104 after the locked legalization until the placement estimate was made again; with the global route drawn again, every other net's guides removed and its wires kept, the router reported 49,145 violations at 20% of its first pass, as routing only the changed nets did on route-top-j; stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-top-m-session-trial
     - dpm_top
     - route-top-m's global-route database through the stock detailed route and the top's ECO stage in one session, as eco-part-session-trial (4 threads): the first route repeated route-top-m's violation counts (15,805 after the first pass, 5,582 after the second); stopped after about 70 minutes, during the first route, to give the cores to route-top-n
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-top-n
     - dpm_top
     - route-top-m's routed database through the ECO stage of commit 23b7a61 (a repeater on each net longer than 250 um: one net, clear_cmd's 339 um one; 614 new cells), its full route (58 minutes, 0 router violations; its own timing after it setup -8.60 ps, hold -6.05 ps) and the swap stage (18 swaps, 15 to a slower and 3 to a faster flavour: setup +3.87 ps, hold +3.18 ps, no slew pin over); whole sign-off (top_n): SIGNOFF PASS, 30 checks passing, the record check against route-top-m's recorded figures among them, after the electrical pending row was removed (an ``--only slack,electrical,clocks`` run, top_n_quick, had found nothing under it); own checks with route-part-h pass flat timing (+2.4/+3.2 ps), core skew 65.0 ps, SLVT, scan shift through 19 chains, and partition utilization 57.2% fails; the top's database of record
     - +2.4
     - 0.00
     - +3.2
     - 0
     - 0
     - 69,467
   * - handoff-top-n
     - both
     - ``make handoff HANDOFF_DIR=build/handoff_n`` on route-part-h and route-top-n, commit 7e04ab7, about 11 minutes: every view of both levels written (GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF, SDC of func and shift), exit 0
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-2a238ec
     - both
     - .ci/run on a clean clone of commit 2a238ec with an empty HOME (about 35 minutes, at low priority beside route-top-l and a sign-off run); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-80920c0
     - both
     - .ci/run on a clean clone of commit 80920c0 with an empty HOME (29 minutes), with the corrected views in the early sign-off's abstract; 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-9490651
     - both
     - .ci/run on a clean clone of commit 9490651 with an empty HOME (19 minutes), with the top flow SDC that times the resets' hold and the flat sessions' reference from the top's sign-off; 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-fd170af
     - both
     - .ci/run on a clean clone of commit fd170af with an empty HOME (23 minutes, beside the hand-off run and the own checks); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-b
     - dpm_part
     - ``make signoff`` in a fresh clone of commit e2e3929 with an empty ``build/`` (8 threads): synthesis, placed and stitched netlists byte for byte those of route-part-h, detailed routing 181,591 um (route-part-h 181,547 um), ECO 33 minutes (its own timing to setup +17.83 ps, hold +4.86 ps), GDS and views by 22:41; whole sign-off beside the top's build: SIGNOFF PASS, 28 checks (``lock`` not applicable in the clone), port register skew 15.0 ps, clock-pin slew 49.4 ps, IR 0.32%; the same verdict and figures again in the second make run at e7d43d1, whose partition stage stamps matched
     - +17.8
     - 0.00
     - +7.4
     - 0
     - 0
     - 8,075
   * - clean-b
     - dpm_top
     - the same make run, on clean-b's partition views: placement to detailed routing 22:42 to 23:49 (0 router violations); the ECO stage of e2e3929 stopped with GRT-0232 after the 56th clock balance buffer; after commit e7d43d1, ``make signoff`` again in the same clone rebuilt only the ECO stage and those after it: ECO 72 minutes (113 balance buffers, 5 clock-pin copies, 682 new cells; its own timing from setup -19.36 ps, hold -18.14 ps to -24.57 ps, -2.69 ps), swap stage 13 swaps to setup -22.15 ps, hold +3.82 ps; whole sign-off: SIGNOFF FAIL, 27 checks pass (DRC, LVS, equivalence, gate-level simulation, clocks with clock-pin slew 51.3 ps and port skew 18.3 ps, electrical with the worst data slew 319.8 ps, IR 1.15%/1.06%, levels), failed: slack (setup -22.8 ps, s_axis_tvalid to u_dist.table_took_q, one endpoint) and record (setup slack against route-top-m's +8.1 ps); not a run of one commit from an empty build (runs/clean_signoff.rst)
     - -22.8
     - -0.02
     - +3.8
     - 0
     - 0
     - 69,520
   * - eco-grt-b1
     - dpm_top
     - clean-b's routed database through the ECO stage of e2e3929 as far as the clock balance, with each balance buffer's pin printed (12 threads): the same GRT-0232 stop after the 56th buffer, the legalizer having moved all 25,030 placed cells
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-grt-b2
     - dpm_top
     - clean-b's routed database through the same trial copy of e2e3929's ECO stage, with every placed cell locked while the clock buffers go in: the legalizer moved 56, 107 and 108 cells, and the same GRT-0232 stop followed
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-grt-b3
     - dpm_top
     - clean-b's routed database through the trial copy with the lock and the incremental session started with ``-allow_congestion`` (commit e7d43d1): clock balance (113 buffers), clock-pin copies, repair and the legalization of 700 cells passed; stopped by the trial script before routing
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-e7d43d1
     - both
     - .ci/run on a clean clone of commit e7d43d1 with an empty HOME (26 minutes, at low priority beside clean-b's top ECO); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-da6bb5e
     - both
     - .ci/run on a clean clone of commit da6bb5e (clean-b's records) with an empty HOME (23 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - take-a
     - dpm_top
     - commit e69f5f4 (take register seeded beside the pins) on clean-b's partition views, placement only: input path +236 ps, output path -104 ps on the placement estimate; stopped (runs/take_copy.rst)
     - 
     - 
     - 
     - 
     - 
     - 
   * - take-b
     - dpm_top
     - commit b97df91 (take register anchored at the west end of the table area), synthesis to global routing: take register input -6.0 ps, output +1.4 ps on the global-route estimate, worst -10.0 ps (runs/take_copy.rst)
     - -10.0
     - 
     - 
     - 
     - 
     - 
   * - take-c
     - dpm_top
     - uncommitted work-tree state on commit b97df91 (the table indices kept ready, take register 40% across the stack), synthesis to global routing: input -15.2 ps with two hold buffers on the s_axis_tvalid trunk, worst -18.2 ps (runs/take_copy.rst)
     - -18.2
     - 
     - 
     - 
     - 
     - 
   * - take-d
     - dpm_top
     - uncommitted work-tree state on commit b97df91 (the table indices kept ready, take register seeded beside the pins), synthesis to global routing: input +78.5 ps, clock gate enable +1.7 ps, worst -0.5 ps (runs/take_copy.rst)
     - -0.5
     - 
     - 
     - 
     - 
     - 
   * - take-e
     - dpm_top
     - commit 1927c35 (indices kept ready, take register 15% across), synthesis to global routing: input +66.3 ps, output +61.5 ps; u_dist.hold_q[0] -18.0 ps, its early-wake gate at the map controller (runs/take_copy.rst)
     - -18.0
     - 
     - 
     - 
     - 
     - 
   * - take-f
     - dpm_top
     - commit 421b00f (early-wake gates anchored), synthesis to global routing: every endpoint meets (input +64.1 ps, output +56.8 ps, hold_q[0] +122.8 ps); detailed routing 0 violations, ECO 68 minutes (setup -6.45 to +4.51 ps, hold -20.53 to -4.25 ps), swap 2 swaps to +6.92 / +4.01 ps; top sign-off at 5d1120a: 26 pass, fail only on the two stale pending rows, the cell area record (3,952 against 3,861.6 um2) and the older partition verdict; setup +6.9 ps, hold +4.0 ps; own checks pass but partition utilization; scan shift 19 chains pass (runs/take_copy.rst)
     - 0.0
     - 
     - 
     - 
     - 
     - 
   * - ci-421b00f
     - both
     - .ci/run on a clean clone of commit 421b00f with an empty HOME (25 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-5d1120a
     - both
     - .ci/run on a clean clone of commit 5d1120a (extended ``map`` run) with an empty HOME (20 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-716d3dd
     - both
     - .ci/run on a clean clone of commit 716d3dd (take-f's records) with an empty HOME (27 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-c1 to c3
     - both
     - make signoff from an empty build/ in fresh clones of commits b69232b, b97df91 and 1927c35, each stopped during the partition's stages once a trial of the next commit had shown the previous one short; no result
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel1
     - dpm_part
     - make signoff from an empty build/ in a fresh clone of commit c49bdbc; SIGNOFF PASS, 29 checks
     - +13.9
     - 0
     - +8.8
     - 
     - 0
     - 
   * - rel1
     - dpm_top
     - the same make; ECO stage from -28.92/-25.19 ps to -9.43/-8.04 ps (118 balance buffers), then the swap stage stopped with STA-2200 on the port endpoint scan_out[3]
     - -9.43 (flow)
     - 
     - -8.04 (flow)
     - 
     - 
     - 
   * - rel1-part-release
     - dpm_part
     - signoff run --release on rel1's partition at commit 6bd8ee1; SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel1b
     - dpm_top
     - rel1's build from the swap stage on at commit 6bd8ee1 (20 swaps); SIGNOFF FAIL, 29 passed, clocks failed: port register skew 67.2 ps at u_dist.table_took_q
     - +5.7
     - 0
     - +1.9
     - 
     - 0
     - 3,955.7
   * - rel2
     - both
     - make signoff from an empty build/ of commit 6bd8ee1, stopped during the partition's detailed routing once eco-copy-first had shown the fix of ac0c500; no result
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-copy-first
     - dpm_top
     - the ECO stage of commit ac0c500 on rel1's routed database (126 balance buffers, 0 router violations, 85 minutes), then its swap stage (16 swaps); the flow's figures
     - +5.31 (flow)
     - 
     - +2.61 (flow)
     - 
     - 
     - 
   * - ci-ac0c500
     - both
     - .ci/run on a clean clone of commit ac0c500 with an empty HOME (27 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel3
     - dpm_part
     - make signoff from an empty build/ in a fresh clone of commit ac0c500; SIGNOFF PASS, 29 checks (1 hour 34 minutes to GDS and views)
     - +14.2
     - 0
     - +9.1
     - 
     - 0
     - 7,354.1
   * - rel3-part-release
     - dpm_part
     - signoff run --release on rel3's partition; SIGNOFF PASS, release true (22 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel3
     - dpm_top
     - the same make; ECO (6 clock-pin copies, 139 balance buffers, 76 minutes), swap (65 swaps); SIGNOFF FAIL, 29 passed, slack failed: hold -0.641 ps at FF on u_dist.s2_coef_q[12]/SI; scan shift and own checks lost with the machine
     - +7.7
     - 0
     - -0.6
     - 
     - 0
     - 3,899.8
   * - swap-clock-trial
     - dpm_top
     - the swap stage of commit 816d890 on rel3's ECO database (67 swaps, two of them balance buffers); the flow's figures
     - +7.72 (flow)
     - 
     - +3.01 (flow)
     - 
     - 
     - 
   * - rel3s
     - dpm_top
     - rel3's build from the swap stage on at commit 816d890; sign-off had passed every check up to DRC when the machine was replaced; verdict lost
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-816d890
     - both
     - .ci/run on a clean clone of commit 816d890 with an empty HOME (30 minutes, beside rel4's partition build); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel4
     - dpm_part
     - make signoff JOBS=6 from an empty build/ in a fresh clone of commit 816d890; SIGNOFF PASS, 29 checks (2 hours 43 minutes to GDS and views on this machine)
     - +12.9
     - 0
     - +8.3
     - 
     - 0
     - 7,352.5
   * - rel4-part-release
     - dpm_part
     - signoff run --release on rel4's partition (-j 3, 38 minutes); SIGNOFF PASS, release true
     - +12.9
     - 0
     - +8.3
     - 
     - 0
     - 7,352.5
   * - rel4
     - dpm_top
     - the same make; synthesis 20,684 cells; detailed routing (12 threads) had run 2 hours 29 minutes, its passes after the second ending at 48, 16, 14 and 14 violations, and was 10% into the next with 14 when the run was stopped at 01:55, some three hours short of its end on this machine; no result
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel4, resumed
     - dpm_top
     - make signoff JOBS=6 again in rel4's clone on its kept build folder (stages rebuilt only where no saved database existed); the partition's sign-off again SIGNOFF PASS with the same figures; top detailed routing 0 violations after 3 hours 2 minutes; ECO stage before: setup -30.06 ps, hold -24.56 ps; 3 clock-pin copies, 116 balance buffers, 596 new cells; ECO reroute 150 minutes, 0 violations, setup -12.13 ps, hold -1.26 ps; swap stage 5 swaps, setup +3.90 ps, hold +4.75 ps (flow timing); final stage 08:17; stopped at 09:10 during the top sign-off with every check judged so far passing, DRC at 161 of 185 windows, levels, goals and record not judged: no verdict
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel4-top-release
     - dpm_top
     - signoff run --release -j 4 on rel4's top beside its sign-off, from 08:18; stopped at 09:10 with every check judged so far passing (through lvs and rtl), DRC at 78 of 185 windows, mutants, levels and record not judged; no verdict
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff-rel4
     - both
     - make handoff on rel4's final databases (commit 816d890), beside the top's sign-off: 18 views in build/handoff/{dpm_part,dpm_top}/, 12 minutes; the top's database had no sign-off verdict then and read SIGNOFF PASS in rel4, third session, with nothing built again; these are the views of release 1.0
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-changed-nets-trial
     - dpm_part
     - a copy of the ECO stage on rel4's routed partition that keeps the wires of the 49,593 unchanged nets and routes the 399 changed ones: 1,056,294 violations at the end of the router's first pass, then a segmentation fault (60 minutes, 3 threads); not adopted
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-f95e336
     - both
     - .ci/run on a clean clone of commit f95e336 with an empty HOME (34 minutes, beside rel4's top routing); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel4, third session
     - dpm_top
     - make signoff JOBS=6 a third time in rel4's clone on its kept build folder (09:58 to 11:39; no stage built again); the partition's sign-off again SIGNOFF PASS with the same figures; the top's sign-off (-j 6): SIGNOFF PASS, 30 checks (setup +1.8 ps at SS from m_axis_tready, hold +4.7 ps at FF, port register skew 32.5 ps, clock-pin slew 49.1 ps, clock skew 49.2 ps at 657.5 ps, IR 1.15%/1.06%, 25,733 cells, 328,910 um of wire, 85.8 mW); the first clean top to be signed off
     - +1.8
     - 0
     - +4.7
     - 
     - 0
     - 3,909.5
   * - rel4-top-release-b
     - dpm_top
     - signoff run --release -j 4 on rel4's top beside its sign-off (09:57 to 11:12); SIGNOFF PASS, 30 checks, release true
     - +1.8
     - 0
     - +4.7
     - 
     - 0
     - 3,909.5
   * - rel4 own checks
     - both
     - the same make after the sign-offs: scan shift 4 of 4 and 19 of 19 chains; flat timing setup +1.8 ps, hold +4.7 ps; core skew 63.8 ps at FF (50.0 ps at SS); SLVT 6.7%, 4.9%, chip 6.5%; idle power 13.1% at SS; scan input proof and withdrawn-shape check pass; floorplan_figures fails (partition utilization 57.2%); make exits 2 on that check alone (runs/rel4_signoff_excerpt.txt)
     - +1.8
     - 0
     - +4.7
     - 
     - 
     - 
   * - ci-66c3bda
     - both
     - .ci/run on a clean clone of commit 66c3bda with an empty HOME (28 minutes); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-523769a
     - both
     - .ci/run on a clean clone of commit 523769a with an empty HOME (28 minutes, 15:09 to 15:37 on 2026-12-29); 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-da5255a
     - both
     - .ci/run on a clean clone of commit da5255a (the reset mends) with an empty HOME, niced beside the partition's flow (22 minutes); 10 passed, the core reset race among them
     - 
     - 
     - 
     - 
     - 
     - 
   * - copy-flag-trial-a
     - dpm_top
     - top flow to placement on the partition's placed views (ABSTRACT_SOURCE=3_place, 6 threads) in a scratch clone, with the window table copy flag loading table_swap_due & take_real and anchored beside the take copy: worst setup -21.44 ps at SS on the flag's input path (runs/reset_mends.rst); not a result of the design
     - -21.44
     - 
     - 
     - 
     - 
     - 
   * - copy-flag-trial-b
     - dpm_top
     - the same, with the flag taking the distributor's group start and placed with the distributor (commit 8bbff6a): worst setup +10.04 ps at SS, TNS 0
     - +10.04
     - 0
     - 
     - 
     - 
     - 
   * - cts-3place-trial
     - dpm_top
     - copy-flag-trial-a taken on to the clock tree: failed, the placed partition's views giving its clock pins 6,325 ps of insertion; hold repair stopped at the buffer limit (RSZ-0060, 17,399 buffers, hold -1,206 ps at u_moment)
     - 
     - 
     - -1,206
     - 
     - 
     - 
   * - crossings-floorplan-trial
     - dpm_top
     - signoff run --only crossings on the top's floorplan netlist: reset/core_rst_n failed with the pin copies fed from the sampled pair (stage 1 fans out), passed with their own asynchronous chain (commit cd6d744, 10 crossings); the scan-port failures of that netlist left to the final database
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-cd6d744
     - dpm_top
     - signoff run --only lock,design,bench,coverage,mutants -j 3 on commit cd6d744: PASS; lines 99.08%, branches 98.01%; mutants 27 of 30, 16 of 20 in control (1 proved equivalent)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel5
     - dpm_part
     - make signoff JOBS=6 of commit da5255a (the reset mends) from an empty build/ in the working clone, partition stages 03:31 to 04:56: detailed routing 31 minutes, ECO 30 minutes (setup +1.14 to +14.82 ps, hold -13.96 to +6.74 ps, 4 clock buffers); sign-off SIGNOFF PASS, 29 checks (setup +14.8 ps, hold +7.9 ps, port skew 13.2/16.0 ps, clock-pin slew 46.8 ps, clock skew 33.3 ps at 396.7 ps, IR 0.31/0.32%, 49,886 cells, 17.3 mW)
     - +14.8
     - 0
     - +7.9
     - 
     - 0
     - 7,353.0
   * - rel5
     - dpm_top
     - the same make, 04:56 to 08:08: synthesis 20,826 cells, global route without overflow at 05:11, detailed routing 64 minutes to 0 violations, ECO 60 minutes (setup -20.18 to +12.43 ps, hold -23.34 to -12.88 ps, 121 balance buffers, 487 new cells), swap stage 25 swaps to hold +3.07 ps; sign-off: 29 checks pass, record fails (excepted endpoints 1,176 against the recorded 1,173): SIGNOFF FAIL; make exits 2 on record and floorplan_figures (runs/clean_signoff.rst)
     - +12.4
     - 0
     - +3.1
     - 0
     - 0
     - 3,923.8
   * - rel5 own checks
     - both
     - the same make after the sign-offs: scan shift 4 of 4 and 19 of 19 chains; flat timing setup +12.4 ps, hold +3.1 ps (shift +55.4/+12.3 ps at SS); core skew 60.2 ps at SS (46.9 ps at FF; top registers 60.2 ps); SLVT 6.7%, 9.3%, chip 7.0%; idle power 13.4% at SS (9.8% at TT); scan input proof and withdrawn-shape check pass; floorplan_figures fails (partition utilization 57.2%)
     - +12.4
     - 0
     - +3.1
     - 
     - 
     - 
   * - rel5-record
     - dpm_top
     - signoff run --only exceptions,record --record -j 4 on rel5's top: wrote exceptions 17, excepted endpoints 1,176 and max delays 0.909 ns into runs/signoff.csv
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel5-top-b
     - dpm_top
     - signoff run -j 10 on rel5's top after rel5-record (08:26 to 08:48): SIGNOFF PASS, 30 checks, record 19 of 19, the same figures as rel5 (coverage 99.08/98.01%, mutants 27 of 30 and 15 of 20)
     - +12.4
     - 0
     - +3.1
     - 
     - 0
     - 3,923.8
   * - rel5-part-release
     - dpm_part
     - signoff run --release -j 7 on rel5's partition (ended 09:02): SIGNOFF PASS, 29 checks, release true
     - +14.8
     - 0
     - +7.9
     - 
     - 0
     - 7,353.0
   * - rel5-top-release
     - dpm_top
     - signoff run --release -j 7 on rel5's top after rel5-record (ended 09:20): SIGNOFF PASS, 30 checks, release true
     - +12.4
     - 0
     - +3.1
     - 
     - 0
     - 3,923.8
   * - handoff-rel5
     - both
     - make handoff on rel5's final databases (commit da5255a), 15:27 to 15:29 on 2026-12-30 (110 s): 18 views in build/handoff/{dpm_part,dpm_top}/, one timing view a corner in a session of its own; GDS, netlist and SPEF byte-identical to the signed-off final databases; SHA-256 prefixes in doc/integration.rst
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-0ad676f
     - both
     - .ci/run on a clean clone of commit 0ad676f (rel5's records and docs) with an empty HOME (18 minutes, 15:30 to 15:48); 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-24cfd4e
     - both
     - .ci/run on a clean clone of commit 24cfd4e (the rel6 records) with an empty HOME (19 minutes, 18:40 to 19:00); 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-4ba9b24
     - both
     - .ci/run on a clean clone of commit 4ba9b24 (the run names in the records) with an empty HOME (18 minutes, 19:19 to 19:37); 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-93b0839
     - both
     - .ci/run on a clean clone of commit 93b0839 (the interface's Resets row for a MAP read in flight at a core reset, and the README's open item on its missing bench case) with an empty HOME (20 minutes, 21:39 to 21:59); 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-3dd008b
     - both
     - .ci/run on a clean clone of commit 3dd008b (README status and run log) with an empty HOME (20 minutes, 22:02 to 22:22); 10 passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-bench-2cff72f
     - dpm_part
     - make part-bench on commit 2cff72f: vectors equal to those of model/gen_part_bench.py; inflight and held pass at FFT_WIDTH 16 and 20 (4 passed); in inflight the flag of dwell 1 returns 26 edges after that of dwell 0, in held the flag of dwell 2 returns with the result of dwell 0 held
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-bench-fault-2cff72f
     - dpm_part
     - tests/part_bench/run.sh on a copy of rtl/ of commit 2cff72f with tests/faults/write_pass_ready_clear.patch: 0 passed, 4 failed (inflight: watchdog, 1 of 2 results; held: result 2 is cell abc, expected 789), at both widths
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-2cff72f
     - both
     - .ci/run on a clean clone of commit 2cff72f (partition bench, its fault, pass margins) with an empty HOME (31 minutes, 11:44 to 12:15); 11 passed; dpm_part function sign-off with faults: mutants 28 of 30 and 18 of 20, faults 1 of 1; dpm_top mutants 27 of 30 and 15 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - pass-margins-16
     - both
     - model/gen_cases.py --pass-margins --fft-width 16 on commit 09c950d: no dwell waits for its mask pass in the twelve runs; least margin 13 edges (map, partition 1, cell 365), 16 in the other eleven
     - 
     - 
     - 
     - 
     - 
     - 
   * - pass-margins-20
     - both
     - the same at --fft-width 20: no dwell waits; least margin 13 edges (map, partition 1, cell 365), 16 in the other eleven
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-112e0ed
     - both
     - .ci/run on a clean clone of commit 112e0ed (the records of the partition bench) with an empty HOME (30 minutes, 13:06 to 13:36); 11 passed, faults 1 of 1
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel6
     - dpm_part
     - make signoff JOBS=6 of commit 0ad676f (design inputs as da5255a) from an empty build/ in a fresh clone, started 15:31: partition to GDS and views at 16:40 (detailed routing 24 minutes); sign-off SIGNOFF PASS, 29 checks (setup +13.9 ps at SS, hold +7.6 ps at FF, 181,760 um of wire, 17.3 mW)
     - +13.9
     - 0
     - +7.6
     - 
     - 0
     - 7,352.5
   * - rel6
     - dpm_top
     - the same make: global route at 16:53; detailed routing went 16,890, 5,646, 2,571, 180, 58 ... violations and held at 1 violation from its 27th pass to its 47th; stopped at 18:40 after 1 hour 47 minutes, since the ECO stage, the sign-off and the records could not end before the landing; no top result (rel5's routing had reached 0 violations in 64 minutes on the same inputs)
     - 
     - 
     - 
     - 
     - 
     - 

Records: `first synthesis and width <part_synthesis.rst>`_, `first
placements <placement.rst>`_, `late dwell tag <dwell_tag.rst>`_, `checks
seen to fail <check_faults.rst>`_, `mutant survivors <mutants.rst>`_,
`timing closure at placement <timing.rst>`_, `top channels and
placement checks <top_floorplan.rst>`_, `clock trees, routing and GDS
<routing.rst>`_, `clock trees across levels <clock_tree.rst>`_, `own checks <own_checks.rst>`_, `ECO on the routed
partition <eco_part.rst>`_, `make signoff from a clean checkout
<clean_signoff.rst>`_, `take copy and early wake at the top <take_copy.rst>`_,
`swap, map read and core reset mends <reset_mends.rst>`_.

``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record``: the
partition's rows by route-part-h (``--only size,placement,slack,clocks,power,routing,ir,electrical --record``), the top's by route-top-m (``--only
size,placement,slack,power,routing,exceptions,clocks,ir,electrical --record``; the other rows are clean-a's), except the top's cell area, setup and hold slack, which take-f renewed (``--only placement,slack,record --record``) after the RTL change of commit 1927c35, and the top's three exception rows, which rel5-record renewed (``--only exceptions,record --record``) after the reset mends. The pictures are drawn by ``scripts/layout_picture.py``
from the final DEF, with the command of ``make pictures-routed``: the
partition of route-part-h and the top of route-top-n (drawn 600 pixels wide);
``rel5_dpm_part_routed.png`` and ``rel5_dpm_top_routed.png`` are rel5's, drawn as rel4's; ``rel4_dpm_part_routed.png`` and ``rel4_dpm_top_routed.png`` are rel4's partition and top (both 600 pixels wide; the top drawn with ``scripts/layout_picture.py`` directly on the top's final DEF, with the layers and LEF files of ``make pictures-routed``), ``clean_b_dpm_part_routed.png`` and ``clean_b_dpm_top_routed.png`` are clean-b's and ``take_f_dpm_top_routed.png`` is take-f's, drawn the same way.
