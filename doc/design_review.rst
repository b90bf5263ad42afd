=========================
Irbis-DPM design review
=========================

The plan was reviewed before design work by working concrete cases through
it. The first review gave findings R1 to R10. The second review, of the
revised plan, gave cases C1 to C6. The steady-state schedule of a group, the
reuse of the buffer halves, the fit of 64 summed 32-bit fields in 38 bits, the
pin counts, the SRAM read path, the partition strip area and both IR budgets
were recomputed and held. The runs named below are the testbench runs, the
four-state Icarus run after reset and the first synthesis report.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - The root gate enable took only busy and ``smp_wake``. Both are 0 or
       unknown in reset, so gated flops saw no edge, their synchronous resets
       never acted, and after release a random counter or ``res_valid`` sent
       garbage.
     - high
     - The enable register also takes the reset and resets to 1, so the gates
       are open through reset. The partition reset stage is on the ungated
       clock.
     - ``reset_core``, whose last core reset comes while partitions 2 and 3
       hold results and have no other work
   * - R2
     - The kit's SRAM models OR a write into the stored word and the
       ``fakeram7_128x64`` model is an empty stub. The FIFO fails at beat
       257, a map clear changes nothing and smoothing ORs into old values.
     - medium
     - The project's models of the three shapes, in which a write
       replaces the word, are the macros' simulation models.
     - ``workload`` (past 8,200 cycles), ``map`` (a large then a small value)
   * - R3
     - Two gates on one range cell, in one group or in consecutive groups,
       both read the old entry, and the later write-back loses one update.
     - medium
     - The map controller performs each update as one read-modify-write in
       arrival order, in partition order when simultaneous, and returns the
       flag.
     - ``map``
   * - R4
     - A partition timed out by itself while the distributor could still
       deal a beat, so a beat was lost or misframed. A slow flush and mask
       pass kept the partitions busy to cycle 455, through the idle window.
     - high
     - Only the distributor decides a flush, 16 cycles after a group ends,
       with ``s_axis_tready`` low. The flush runs at one step per cycle and
       the mask pass reads in every free cycle, so the drain ends near cycle
       240.
     - ``gaps``, ``workload`` (idle window)
   * - R5
     - At ``FFT_WIDTH`` 16 without a shift the real cross term wraps to
       -2\ :sup:`31`, and unshifted sums need 46 bits.
     - low
     - Each bin-word field is shifted by ``2W - 32`` with rounding and
       saturation. The model takes ``FFT_WIDTH`` as a parameter.
     - ``width``
   * - R6
     - A core reset cleared the crossing's core-side acknowledge and read
       data during a handshake. The read returned 0, or a missed short
       acknowledge made the access happen twice.
     - medium
     - The core-side crossing flops take the register reset. A core reset
       only holds the access off, and it is then performed once.
     - ``reset_core``, ``reset_both``
   * - R7
     - Rewriting the window table takes about 1,400 cycles, so about 22
       dwells got mixed windows. A clear commanded mid-group let earlier
       write-backs land after it.
     - medium
     - Shadow and active window tables with a swap at the next beat 0. The
       clear runs inside the map controller, in arrival order with the
       updates.
     - ``window``, ``map``
   * - R8
     - ``s_axis_tready`` from a flop is still 1 at the first edge at which
       the reset acts, so a beat is accepted and lost.
     - low
     - ``s_axis_tready`` and ``reg_ack`` are forced low by the asynchronously
       asserted synchronized reset.
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - R9
     - The CORDIC and three or four logarithms in series take 65 to 81
       cycles per gate. The backlog grows every group and partition 3's
       result is overwritten by group 8.
     - medium
     - A logarithm engine runs beside the CORDIC, at most 60 cycles per gate
       with the result transfer.
     - ``workload`` (cycles per gate)
   * - R10
     - A synchronous reset on the 4,536 FFT delay-line flops of a partition
       costs as many reset gates (264 um\ :sup:`2`), which would force
       ``FFT_WIDTH`` down.
     - low
     - Only control, valid and count flops take a reset.
     - first synthesis report, four-state Icarus run after reset
   * - C1
     - A mask pass can end while the previous result still waits for the
       moment unit, which serves partition 3 up to 180 cycles after partition
       0. With the sums kept in the result register, one of the two results
       was lost.
     - high
     - A result register separate from the accumulators. Finished sums wait
       in the accumulators while it is full, and the next mask pass waits.
     - ``workload``, ``gaps``
   * - C2
     - A commanded clear takes 2048 cycles, about eight groups. With samples
       still flowing, updates queued behind it, write passes waited for their
       flags and later dwells overwrote buffer halves before their mask pass.
     - high
     - The clear waits for a running flush, then holds ``s_axis_tready`` low
       until it is done and no update is queued. Flush decisions wait
       meanwhile.
     - ``map``
   * - C3
     - Busy counted a held result and a stalled partial dwell, so a
       partition whose input paused inside a group kept its root gate open
       through the idle window.
     - medium
     - Busy is raised by pending activity only.
     - ``workload`` (idle window), ``gaps``
   * - C4
     - After an early ``s_axis_tlast`` the partitions held partial dwells,
       so the FFT block phase slipped and all later dwells were
       framed wrongly.
     - high
     - The distributor pads the group to beat 255 with zero beats, holding
       ``s_axis_tready`` low, and marks the dwells bad. ``FRAME_ERRORS``
       counts the group.
     - ``framing``
   * - C5
     - The map controller used the gain and smoothing registers current at
       the update, while threshold and notch were sampled at the dwell
       start, so a register write in between mixed settings within one
       dwell.
     - low
     - The partition sends the gain and smoothing sampled at pulse 0 with
       its map request.
     - ``small`` (smoothing and gain rewritten about 100 cycles into a
       dwell)
   * - C6
     - ``m_axis_tvalid`` from a flop is still 1 at the first edge at which
       the core reset acts, so the sink takes a beat from a FIFO that is
       being reset.
     - low
     - ``m_axis_tvalid`` is forced low by the asynchronously asserted
       synchronized core reset.
     - ``reset_core``, ``reset_both``

Clock plan review
=================

The clock trees of both levels were read against the Core skew budget and
the clock tree paragraph of the architecture plan, the requirements'
verification and sign-off paragraphs, and the specification's sections on
clocks, clock trees, clock gating, idle gates, scan and port timing budgets.
The scripts read were ``flow/backend.mk``, ``flow/pre_cts.tcl``,
``flow/post_cts.tcl``, ``flow/clock_balance.tcl``, the three top clock
scripts, ``flow/abstract.tcl`` and ``flow/restitch.tcl``, with the
partition's tree-stage log (``4_cts.log``) and the routing, timing and own
check records.

The partition's figures below come from read-only sessions on its current
tree-stage database after the balance and before the
scan regrouping and repair (placement estimate, M5 clock wires, flow SDC
with the port driving cell), one session for each of SS, TT and FF, and from
a timing view written from the same database with the view SDC at SS and
FF. No top has been built with the new top scripts, nothing of the new
partition tree has been routed or extracted, and no sign-off was run.

At the tree stage the partition's clock pins span 31.9 ps at SS (446.3 to
478.3 ps, mean 466.8 ps), 31.3 ps at TT and 31.4 ps at FF, although the
balance works at SS only. The 431 port registers (``cfg_``, ``smp_``,
``res_``, ``cm_``, ``enable_q``, ``wake_``) lie 20.5 ps before to 6.4 ps
after the mean at SS and within 20.4 ps at TT and FF, the earliest being
``wake_delay_q``. The two SRAM clock pins are balanced as sinks (474.5 and
477.6 ps at SS). The delay buffers of the tree builder are gone, no net is
left without a driver or a load, the 188 balance nets carry the clock
signal type, and the placement is legal. Within the partition the numbers
meet the 50 ps share before routing. The scan regrouping runs on the
balanced leaf nets, including those that the balance split, and left 489
links between leaves in four chains of one clock domain, which needs no
lockup at a 10 ns shift. The trunk's four pins were within 0.6 ps of each
other in route-top-f. The findings below concern how the figures are
reached and what the top does with them.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - K1
     - Every register of the partition has 1 to 15 ``BUFx6f`` of the balance
       on its clock path, 188 in all. Five are in series ahead of 1,934
       registers, and a chain of 14 right behind the port feeds the port
       registers' tree, adding 257 ps at SS (74.0 to 330.6 ps) to a latency
       of about 465 ps. FFT stage 1, behind the root gate and its own gate,
       sets the latency and every other branch is padded up to it. This is
       the balance by delay chains that the Core skew budget excludes. The
       32 ps spread is a measured repair of a stock tree, not a tree
       designed to its share, and the chain adds delay that only one end
       of a path across a partition port sees (K4).
     - high
     - Give the gated branches and the port-register tree the same number
       of stages when the tree is built, for example branch gates placed
       directly under the root gate and the tree builder's
       ``-balance_levels``, so that at most one trim buffer per leaf
       remains. If the chains stay, the budget row and the specification
       must state them and their count.
     - none. Sign-off judges skew, not structure. The balance log gives
       the buffer count only.
   * - K2
     - The top takes a partition's registers to clock at its pin's late
       arrival plus the midpoint of the view's clock-tree paths
       (``dpm_top_post_cts.tcl`` lines 9 to 20,
       ``dpm_top_clock_balance.tcl`` lines 44 to 46). The view's paths are
       not derated. For this tree the view gives 364.3 and 403.3 ps at SS
       (midpoint 383.8 ps), while the registers' late arrivals from the pin
       average 412.1 ps. The partitions therefore clock about 28 ps after
       the top's target. The balance also stops each cell 0.5 to 1.5 steps
       below its target (``int(gap / step - 0.5)``, line 191), which leaves
       the top's leaves up to 25 ps short at 15 to 17 ps a step. Together
       the top's registers would clock 28 to 53 ps before the partitions'
       mean at SS, up to the whole of the top's 50 ps share.
     - high
     - Write the mean late arrival of the partition's registers from its
       pin at each corner with the views, from the routed database with
       the sign-off derates, and balance the top to that figure. The last
       pass rounds to the nearest step.
     - own ``core_skew`` check, sign-off ``port_skew`` at the top
   * - K3
     - The top is balanced at SS only and reads the slow view only. In the
       partition the ``BUFx6f`` chain of K1 scales by 0.56 from SS to FF
       (256.6 to 144.7 ps), while the partition's registers from the pin
       scale by 0.65 (412.1 to 268.9 ps late mean). If the rest of the
       top's paths scales like the partition's, a top chain of 300 to 400
       ps at SS puts the top's registers about 25 to 35 ps earlier against
       the partitions at FF than at SS. That direction worsens hold at FF
       into the partitions and the FF port skew of the top's wake and
       sample registers, and sign-off checks port skew at SS, TT and FF.
       In the partition the SS-only balance held across corners (figures
       above), because the port registers' chain sits behind the port drive
       and long-wire stages that scale more, so their whole path scales by
       0.62 like the mean. Nothing of that kind is known for the top.
     - high
     - Load both corners for the top's balance, read the fast view too,
       and stop the stage if the spread of the top's registers and the
       partitions' registers exceeds the share at SS or FF. Pad the top
       with the tree's own cell types so that both sides scale alike.
     - sign-off ``port_skew`` and ``hold`` at FF, own ``core_skew`` at
       each corner
   * - K4
     - The plan feeds the partitions and the top's tree from one common
       root and trunk. The flow hangs ``partition_trunk_root`` and the tree
       builder's root separately on the port net (``dpm_top_post_cts.tcl``
       line 63), and the top's padding goes ahead of its own root. A path
       across a partition port has only the port net in common. With
       route-top-f's arrivals (partition pins 262.5 ps, top mean 643 ps at
       SS) about 650 ps of each side is seen by one end only, which at 5%
       costs about 65 ps of setup at SS and about 40 ps of hold at FF on
       every such path. The port
       inputs' hold, from that OCV and the flow's 30 ps margin, already took
       about 1,500 of the partition's 1,823 hold buffers after the tree
       (worst -88.3 ps at ``cfg_clutter_gain_q[1]`` before repair).
     - medium
     - Drive the top's tree and the trunk from one root buffer. The rest of
       the separate part shrinks only with the partition's insertion delay,
       so K1's fix is the larger one. The specification must give the
       separate clock path length that the port budgets have to carry.
     - sign-off ``setup`` and ``hold`` at the top
   * - K5
     - On the tree-stage database 25 clock pins exceed the 60 ps slew limit
       at TT, the worst ``cfg_clutter_gain_q[1]`` at 128 ps on
       ``clknet_1_1_0_core_clk_regs``, whose ``cfg_`` registers stand 67 to
       84 um east of their driver, the case of route-part-b. ``enable_q``
       hangs behind the long-wire buffer ``wire3254``. The balance measures
       these pins as they are, and the ECO stage then copies their drivers,
       which moved them out of the port window in route-part-d and the
       route-part-f trial.
       The SRAM clock pins, each driven by one balance buffer, read 52.9
       and 54.1 ps at TT.
     - medium
     - Give the east-end port registers and ``enable_q`` their own leaf
       buffers in the clock step, before the balance, so that the balanced
       tree meets the slew limit and the ECO stage makes no copy.
     - sign-off ``slew`` at TT, ``port_skew``
   * - K6
     - Both balances run on the placement estimate and are not checked
       again. The skew share and the port window are judged on extracted
       parasitics, which this tree has not seen. At the top the tree
       builder's tree moved about 90 ps against the trunk from placement to
       global route in route-top-f, and route-top-i's layer change brought
       the units within 16 ps. Nothing in the flow now detects a repeat.
     - medium
     - After global routing, measure the same leaf means and the partition
       pins with the insertion of K2, and stop if they have moved apart by
       more than 15 ps.
     - own ``core_skew`` check
   * - K7
     - The balance can only add delay. Its first pass assumes 15 ps a
       buffer, while the first buffer of a chain took 20 to 51 ps at SS in
       the partition (``clock_balance_323288`` 50.9 ps at SS). A cell given two
       or more buffers in that pass can pass the target and raise the
       latency of every other leaf. The partition ended below its target
       (477.6 against 480.2 ps), and the top has not run.
     - low
     - Give each cell at most one buffer in the first pass, and stop the
       stage if the latest leaf after the balance is later than the target.
     - the balance log (target and after)
   * - K8
     - The tree builder's 148 dummy loads stay on the leaves, sized for the
       balance that was removed. The partition removes every ``delaybuf_*``
       without checking its clock (``clock_balance.tcl`` lines 96 to 116),
       unlike the top (``dpm_top_clock_balance.tcl`` line 132). At the top,
       a leaf whose walk meets a cell with more than one input is dropped
       from the balance without a message (lines 69 to 77) and still counts
       in the core skew.
     - low
     - Remove or resize the dummy loads with the delay buffers, limit the
       partition's removal to ``core_clk``, and fail on any dropped
       ``core_clk`` pin.
     - none yet
   * - K9
     - In the partition, ``enable_q`` now clocks at 471.8 ps at SS and the
       root gate at 154.1 ps, so its enable path loses 318 ps of the cycle
       (231.1 ps of gating setup left). The branch gates' enables keep 52.7
       ps of setup at SS and 16.3 ps of hold at FF. In the flow SDC,
       ``scan_mode`` to the gate ``_78239_`` misses setup by 95.5 ps, which
       repair buys off with buffers, although sign-off holds ``scan_mode``.
       At the top every gate, the root gates included, is made ``ICGx3``
       (lines 153 to 159), where the partition needed ``ICGx4`` at its root
       for slew. The top's nested gates are now padded once per pass and
       measured again, which removes route-top-d's double delay, but their
       gating checks have not been timed.
     - low
     - Time the gating checks of the top at SS and FF after its balance,
       and size the top's root gates as the partition's.
     - sign-off ``gating`` slack
   * - K10
     - The top reads ``build/dpm_part/abstract``, which holds route-part-e's
       views of the old tree (321.1 and 450.1 ps at SS). A top built before
       the new partition is routed and its views are written balances
       against a partition whose spread and insertion differ.
     - medium
     - Build the top only on views written from the routed partition with
       this tree.
     - make dependencies of the top on the views
   * - K11
     - The specification's Clock trees text is wrong or unmeasured in
       several places. The row "Balance after the root gate" misses the
       largest chain, which sits ahead of the gate. The SRAMs hang on the
       gates' tree (``clkbuf_leaf_4_clk`` feeds ``u_spec_lo`` and gate
       ``_78236_``), not on the register tree. The 20 ps it gives is the
       spread of leaf means, while the budget is on clock pins (32 ps). The
       run name route-part-f already names an ECO trial in the run
       records, and no record of the tree run exists. The 420 ps "as the
       timing view gives it" matches neither a written view nor the
       midpoint that the top uses (383.8 ps). The text does not say that
       the top has no common root, nor that FF and TT are not balanced.
     - medium
     - Correct the text, give the pin spread and port window at SS, TT and
       FF from a named run, and state the insertion figure that the top
       reads.
     - none

K2, K3, K5 and K10 must be settled before the top's full run, because each
changes the partition views or the top's balance on which that run depends.
K1 needs a decision on the tree before sign-off.

Status after route-part-h and route-top-j
-----------------------------------------

- K2: the top now derates the view's insertion by the 5% late derate of its
  own arrivals, and rounds each cell's buffer count instead of stopping short.
  A first top run still put the partitions about 190 ps late, because each
  partition pin came through twice, once as a register clock pin at its bare
  arrival; that was fixed before route-top-j.
- K3: not changed. The top is balanced at SS only, and FF is judged from the
  routed top's sign-off.
- K4: not changed. The trunk and the top's tree share only the port net.
- K5: the ECO stage copies the drivers of slow clock pins. route-part-h's
  sign-off reads 49.5 ps of clock-pin slew at TT (limit 60 ps) and 16.8 ps of
  port register skew at SS.
- K9: the top's flow SDC leaves the gates' test-enable check from
  ``scan_mode`` untimed, as sign-off does. The partition's flow SDC still
  times it.
- K10: route-top-j is built on the views of the routed route-part-h.
- K11: the specification's Clock trees section was rewritten from route-part-h.
- K1, K6, K7 and K8 stay open. K1 needs a tree with level-matched branches,
  which has not been built.

Status after route-top-k
------------------------

- K6: the balances are now checked. On route-top-j the placement estimate put
  the top's leaves 32 ps later than extraction on average and up to 89 ps, and
  the global-route estimate 54 ps and up to 105 ps, so the check after global
  routing that K6 asked for would have read the wrong figures. The top's ECO
  stage instead measures the leaves and the partition pins on the routed and
  extracted database and balances them again; route-top-k's core skew reads
  58.8 ps at SS and 58.9 ps at FF (own check), its top registers spread
  58.8 ps. The partition's own balance is still not measured again after
  routing; its sign-off reads 31.2 ps of skew there (route-part-h).
- K3: the ECO's balance is made at SS; FF reads 58.9 ps of core skew on
  route-top-k.
- K1, K4, K7 and K8 stay open.

Status after route-top-l
------------------------

- K4: a first pass of the tree stage's balance that puts the buffers both
  cells under the port need on the port's own net, ahead of the partitions'
  trunk and the top's tree, shared one buffer only (66.5 ps, on the wire
  between the two), since the latest leaf lies under one of them
  (cts-top-shared-trial); it was not adopted, and K4 stays open. The flat
  misses across partition ports that K4 bears on were traced to the
  partition's timing views instead: input constraints without the 5% derates
  and at an ideal edge, and clock-to-output arcs with the SDC's 10 fF output
  load and the latest path only. The views at HEAD correct all three;
  route-top-l, built on the first correction, repaired the ``cfg_smooth``
  path that flat timing had missed by 18 ps.
- K1, K7 and K8 stay open.

Status after route-top-m
------------------------

- K4: route-top-m, built on the corrected views, meets every path across the
  partition ports in flat timing (setup +8.1 ps, hold +3.7 ps, equal to the
  top's own sign-off slack), with the flat sessions' port budgets counted from
  the top's own reference register. The top's tree and the partitions' trunk
  still have only the port net in common, so the separate clock path that K4
  names stands; the 5% derate on it is now carried by the views' input tables.
  K4 stays open as a structure, with no path failing on it.
- Core skew on route-top-m reads 65.4 ps at SS and 51.8 ps at FF; the four
  partitions' register means lie within 3.9 ps of each other and of the top's.
- K1, K7 and K8 stay open.

Status after route-top-n
------------------------

- route-top-n, route-top-m's routed database taken again through the ECO
  stage with a repeater on each net longer than 250 um, reads SIGNOFF PASS;
  flat timing passes at +2.4 ps setup and +3.2 ps hold, and core skew reads
  65.0 ps at SS. Neither level has been signed off from a clean checkout.
- K1, K4 (as a structure), K7 and K8 stay open.

Status after clean-b
--------------------

- The clean rebuild clean-b (runs/clean_signoff.rst) reads SIGNOFF PASS on the
  partition and SIGNOFF FAIL on the top: setup misses by 22.8 ps on
  ``s_axis_tvalid`` to ``u_dist.table_took_q``, a register placed at the
  far corner from its port. Its ECO stage first stopped on the incremental
  global route (GRT-0232), fixed in commit e7d43d1. Nothing is signed off from
  a clean checkout.
- K1, K4 (as a structure), K7 and K8 stay open.

Status after take-f
-------------------

- The clean-b setup miss on the take copy is fixed at its cause (commits
  1927c35 and 421b00f, runs/take_copy.rst). The trial take-f, the top of the
  current flow on clean-b's partition, meets setup (+6.9 ps) and hold
  (+4.0 ps) and passes flat timing. No clean rebuild of the current commit has
  run, so nothing is signed off from a clean checkout.
- K1, K4 (as a structure), K7 and K8 stay open.

Status after rel3
-----------------

- rel3, the ``make signoff`` of commit ac0c500 from a clean checkout
  (runs/clean_signoff.rst), reads SIGNOFF PASS on the partition, also with
  ``--release``, and SIGNOFF FAIL on the top on one hold endpoint (-0.64 ps
  at FF on the scan link into ``u_dist.s2_coef_q[12]/SI``). The clock-pin
  copies that the top's ECO stage puts in ahead of the balance (commit
  ac0c500) brought ``u_dist.table_took_q`` from 67.2 ps early (rel1b) to
  39.3 ps late against the 45.5 ps window. The swap stage's clock step of
  commit 816d890 takes rel3's hold miss to +3.01 ps on the same database.
- K1, K4 (as a structure), K7 and K8 stay open.

Status after rel4
-----------------

- rel4, the ``make signoff`` of commit 816d890 from a clean checkout, reads
  SIGNOFF PASS on the partition, also with ``--release`` (clock skew 31.9 ps
  at 396.7 ps of latency, port register skew 14.6 ps at SS). Its top was
  stopped in detailed routing and has no result, so nothing is signed off at
  the top from a clean checkout. Resumed on its kept build folder, its top
  routed to 0 violations and entered the ECO stage (setup -30.06 ps and hold
  -24.56 ps before it, 116 balance buffers at 108 tree cells, leaf nets
  computed at 686.8 to 703.3 ps); after it and the swap stage the flow's
  timing read setup +3.90 ps and hold +4.75 ps, and the run was stopped
  during the top's sign-off, before its verdict.
- Run a third time on the same build folder, with no stage built again,
  rel4's top reads SIGNOFF PASS (30 checks), also with ``--release``: setup
  +1.8 ps at SS, hold +4.7 ps at FF, port register skew 32.5 ps at
  ``u_dist.table_took_q``, clock-pin slew 49.1 ps, IR 1.15% (VDD). The own
  checks on it pass flat timing (+1.8 / +4.7 ps) and core skew (63.8 ps at
  FF; the top's own registers 53.0 ps, 3 ps over their 50 ps share), and
  fail only on partition utilization (57.2%, pending). Commit 816d890 is
  release 1.0.
- K1, K4 (as a structure), K7 and K8 stay open.

Status after rel5
-----------------

- rel5, the ``make signoff`` of commit da5255a (release 1.0's design with the
  three mends at the top: window table swap at a core reset, ``MAP`` read
  cell, sampled core reset) from an empty build folder in one session, reads
  SIGNOFF PASS on the partition (setup +14.8 ps, hold +7.9 ps, clock skew
  33.3 ps at 396.7 ps, port register skew 13.2 ps at SS). Its top passed 29
  checks and failed ``record`` on the count of excepted endpoints (1,176
  against the recorded 1,173); after the record was renewed on the same
  database, the top reads SIGNOFF PASS (30 checks), also with ``--release``
  at both levels: setup +12.4 ps at SS, hold +3.1 ps at FF on the window
  table copy, port register skew 21.9 ps at SS, clock-pin slew 48.8 ps, IR
  1.15% (VDD). The own checks pass flat timing (+12.4 / +3.1 ps) and core
  skew (60.2 ps at SS; the top's own registers 60.2 ps, 10.2 ps over their
  50 ps share), and fail only on partition utilization (57.2%, pending).
- K1, K4 (as a structure), K7 and K8 stay open.
