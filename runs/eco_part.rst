===========================
ECO on the routed partition
===========================

The ECO stage (``make eco-part``, ``flow/eco.tcl``) runs between detailed
routing and the final step. It reads ``5_route.odb``, extracts it with the
platform's OpenRCX rules for the slow and fast corners, and reads the flow SDC
after the parasitics, as sign-off does. It then gives the register clock
pins whose slew is over the limit a copy of their tree buffer (a buffer after
it in eco-part-a and route-part-d), runs repair_design, repairs setup and
hold, legalizes the new
and resized cells with every other cell locked, routes again, places the fill
and extracts once more. The result is ``5_eco.odb`` with its SDC, which the
final step takes as the stock flow's ``5_route``. The slack and the clock-pin
slew before and after are written to ``build/dpm_part/reports/5_eco.rpt``,
and the stage stops on unrouted nets or a missing report.

eco-part-a
----------

Two misses of route-part-b were fixed on its routed database, from a clone
of commit 7c48bf8 with the earlier stages up to date.

The 24 slow clock pins are on two nets of the register tree of the ungated
``core_clk``, not behind a clock gate. The tree builder gave that tree (26
sinks between the west edge and the east end) no leaf buffers, and hung 14
``cfg_`` registers at x 229 to 244 um and ``wake_delay_q`` directly on
``clkbuf_1_0_0_core_clk_regs`` at x 159 um. Its long-wire repair split off a
second net there, whose buffer ``max_length2979`` (x 160 um) drives nine more
``cfg_`` registers in the same corner. Both nets run about 80 um to their loads.
The flow's estimate after the tree uses M5 wire values and did not show the
slew.

The setup miss is the reset path from ``core_rst_n`` on the west edge to
``u_mask_sum.macro_valid_q`` at the east end. This stage read it at -3.9 ps
on the routed database and sign-off at -9.3 ps, with the same data path and
capture clock. The difference is the register that the SDC takes as the mean
clock arrival, which sign-off picks with the slow corner alone loaded.

The stage finds the slow pins by query (slew at the slow corner over 60 ps,
sign-off's limit at TT), groups them by net within 20 um and places a BUFx8
at the centroid of each group. That gave one buffer for the 14 registers, one
for ``wake_delay_q`` and one for the nine. ``repair_timing`` with a setup
margin of 15 ps and the flow's hold margin of 10 ps then moved the inverter
``_57588_`` on the reset path to SLVT and added 335 hold buffers. The
resizer's own summary line says 299, and the count of 335 is taken from the
netlists before and after::

   before: setup -3.87 ps, hold -4.29 ps, TNS -3.87 ps, clock-pin slew 184.4 ps (24 pins over 60 ps)
   clock buffer for 14 pins of clknet_1_0_0_core_clk_regs at 238.1 7.9 um
   clock buffer for 9 pins of net2978 at 232.4 8.4 um
   [INFO RSZ-0032] Inserted 299 hold buffers.
   after: setup 14.18 ps, hold 3.47 ps, TNS 0.00 ps, clock-pin slew 56.2 ps (0 pins over 60 ps)

The first trial kept the old wiring and removed the wires of the 665 changed
nets only. The detailed router then routed every net that has a guide again,
over its old wires, reached 924,373 violations in the first iteration and
crashed (``checkConnectivity break``, then a segmentation fault). The stage
therefore removes every signal wire and routes all nets again on their
guides, which global routing kept for the unchanged nets and redrew for the
changed ones. That routing reached 0 violations after seven iterations, and
``DRT-1231`` did not occur. The stage took 35 minutes on eight threads, with
two other flows running on the machine, and its results repeated exactly in
a second run.

The whole ``signoff run --record`` gave ``SIGNOFF PASS`` (27 checks passed,
7 not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-part-b
     - eco-part-a
   * - Setup, func, SS
     - -9.3 ps (3 endpoints, TNS -16.7 ps)
     - +14.9 ps
   * - Setup, func, FF
     - +197.9 ps
     - +198.2 ps
   * - Hold, func, SS
     - +15.9 ps
     - +15.5 ps
   * - Hold, func, FF
     - +1.9 ps
     - +3.5 ps
   * - Clock-pin slew at TT
     - 180.4 ps (24 pins over 60 ps)
     - 53.0 ps (``enable_q``, untouched)
   * - Port register skew (limit 45.5 ps)
     - 23.0 ps at FF
     - 31.6 ps at SS (``cfg_notch_q[0]``)
   * - Clock skew, latency
     - 63 ps, 438 ps
     - 77 ps, 436 ps
   * - Placed cells, utilization
     - 53,213, 59.4%
     - 53,551, 59.6%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop, power (workload)
     - 0.45%, 18.6 mW
     - 0.39%, 18.7 mW

At SS the buffered ``cfg_`` registers now see their clock up to 32 ps after the
mean arrival, because the new buffers add their delay at the end of the long
wires. That is the largest port register offset of the block, at two thirds
of its window. The scan shift simulation passes through all four chains of
the new final netlist.

Not checked: the top has not been rebuilt on the new views, so the effect of
the later ``cfg_`` clocks and the new hold buffers on the top's flat timing is not
known. The stage has not run on the top, which has no routed database yet.
The sign-off lock check had nothing to compare in the working clone. An
incremental route that keeps the unchanged wires was tried once and not
pursued.

route-part-e
------------

route-part-d's ECO put a BUFx8 after the tree buffer at the centroid of each
group of slow clock pins. Its eight east ``cfg_`` registers then clocked 56 ps
after the mean arrival at SS, against the 45.5 ps window. The stage now
inserts a copy of the driving tree buffer at the centroid instead and moves
the copy's input to the driver's own input, so that the group keeps the number
of stages of the rest of the tree. A trial on route-part-d's routed database
(stopped before routing again) put the 23 ``cfg_`` registers between 9.0 ps
before and 15.3 ps after the mean at SS, with the worst clock-pin slew at
46.9 ps. repair_design runs ahead of the timing repair and changed nothing
here. The stage's own report on route-part-e (33 minutes)::

   figure                   before          after
   setup (ps)                12.25          10.37
   hold (ps)                 -5.06          -3.10
   clock slew (ps)           146.7           46.3
   pins over                    23              0
   cells                     50355          50511

   copy eco_clkcopy6199 of clkbuf_1_1_0_core_clk_regs for 15 pins of clknet_1_1_0_core_clk_regs at 235.1 8.1 um
   copy eco_clkcopy6200 of max_length3255 for 8 pins of net3254 at 234.5 7.7 um
   [INFO RSZ-0032] Inserted 10 hold buffers.

The whole ``signoff run`` on route-part-e passes 27 checks and misses two,
both at one register::

   fail hold/func/FF: -0.003095 ns (at least 0), u_window.operand_re_q[13]$_SDFF_PP0_/QN to enable_q$_SDFF_PN1_/SI; 1 of 16109 endpoints miss
   fail port_skew/func/SS/core_clk: 0.055042 ns (at most 0.04545), enable_q$_SDFF_PN1_/CLK at 0.4851, mean 0.4301; 2 of 511 port registers over

``enable_q`` hangs on the ungated register tree behind
``clkbuf_1_0_0_core_clk_regs`` and the long-wire buffer ``wire3254``, and its
clock pin sees 46 ps of slew, under the 60 ps at which the stage copies a
driver, so the stage left it alone. The repair reached +10.0 ps of hold before
the stage routed every net again, and the new routing took 13 ps of it on the
scan link into ``enable_q``; the stage's own figure after routing equals
sign-off's. Both misses call for the same change: copies for port registers
outside the skew window as well as for slow pins, and a second repair round
on the rerouted database.

A trial of that change stayed out of the flow. It copied a tree buffer further
up for port registers (the reset and scan ports included) more than 38 ps
after the mean, in the stage's view before it routes again. That view found
33 such registers at 39 to 42 ps, and ``enable_q`` was not among them: a
session on route-part-e's final database and SPEF read it 55.0 ps late, as
sign-off does. The stage routes the clock nets again with all others, so the
lateness of ``enable_q`` appears only on the rerouted database, and a copy for
it needs a round on that database. The trial was stopped before it routed.

Two more trials (kept out of the flow)
--------------------------------------

Both started from route-part-e's routed database in a copy of the build, with
the ECO stage changed; neither change is in ``flow/eco.tcl``.

A fresh session on route-part-e's ECO database, extracting it with the
platform's rules, read ``enable_q`` 55.0 ps after the mean (430.1 ps) and
``wake_q`` 53.4 ps, with setup +10.37 and hold -3.10 ps, sign-off's figures.
Both registers hang about 90 um from their leaf driver. An incremental
round in a new session on that database (two copies, six nets' wires
destroyed, detailed routing of the rest kept) was stopped with 431,534
violations at 40% of the first iteration: the router takes every net that
has a guide again, as found before.

route-part-f: the stage also copied a tree buffer for port registers more
than 44 ps late in its view before routing again, or more than 60 um from
their driver. It made copies for ``enable_q`` and ``wake_q`` (36 and 34 ps
late in that view), from ``core_clk_regs``, predicted 4 and -7 ps from the mean.
Stage report: setup 12.25 to 14.37 ps, hold -5.06 to -3.40 ps, 40 minutes.
Its whole sign-off (in the copy, where the lock was not found) left slack and
clocks open::

   fail hold/func/FF: -0.003402 ns (at least 0), u_fft.data_re[20]$_DFF_P_/QN to wake_delay_q$_DFF_P_/SI; 1 of 16109 endpoints miss
   fail port_skew/func/SS/core_clk: 0.050222 ns (at most 0.04545), cfg_noise_thr_q[3]$_DFF_P_/CLK at 0.4803, mean 0.4301; 8 of 511 port registers over

The two copied registers left the window's list, and eight ``cfg_``
registers, which hang on the copies made for slow pins, went over it: the
stage's view before routing again had put them under 44 ps, because an
extracted net that a copy's input joins has no parasitics for the new branch.

route-part-g: port registers more than 30 ps late, grouped by net within 20
um (14 copies), registers on slow-pin copies judged by the same wire estimate,
and a hold margin of 20 ps. The stage's own report after routing again read
setup +9.99 ps and hold -5.46 ps, now on input-port paths
(``smp_flush_q``/D, ``smp_end_q``/D), and 56,709 cells against 50,511 in
route-part-e, which was not traced. The run was stopped before its final
stage and sign-off, and the flow keeps route-part-e's ECO stage.
